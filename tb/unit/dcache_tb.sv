// Data cache bench

`timescale 1ns / 1ps

module dcache_tb;
  import zillah_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // pipeline side, driven on the falling edge like registers of the pipeline
  logic mem_valid = 1'b0;
  logic mem_load = 1'b0;
  logic mem_store = 1'b0;
  logic mem_fence = 1'b0;
  logic [31:0] mem_addr = '0;
  logic [1:0] mem_size = 2'b10;
  logic mem_unsigned = 1'b0;
  logic [31:0] mem_wdata = '0;
  logic mem_flush = 1'b0;
  logic mem_hold_load;
  logic mem_hold_store;
  logic [31:0] mem_rdata;
  logic mem_replay;
  logic mem_pending;
  logic mem_late_valid;
  logic [31:0] mem_late_data;
  logic busy;

  logic dc_miss_valid;
  logic [23:5] dc_miss_line;
  logic [2:0] dc_miss_word;
  logic dc_miss_ready;
  logic refill_valid = 1'b0;
  logic refill_dcache = 1'b0;
  logic [2:0] refill_word = '0;
  logic [31:0] refill_data = '0;
  logic io_valid;
  logic io_write;
  logic [31:0] io_addr;
  logic [31:0] io_wdata;
  logic [3:0] io_byte_en;
  logic io_ready = 1'b0;
  logic io_rvalid = 1'b0;
  logic [31:0] io_rdata = '0;
  logic snoop_valid = 1'b0;
  logic [23:5] snoop_line = '0;
  logic snoop_write = 1'b0;
  logic [LINE_W-1:0] snoop_buf_line = '0;
  logic snoop_ready;
  logic snoop_done;
  logic snoop_dirty;
  logic snoop_release = 1'b0;
  logic cb_alloc_valid;
  logic cb_alloc_ready = 1'b0;
  logic [LINE_W-1:0] cb_alloc_line;
  logic cb_queue_valid;
  logic [23:5] cb_queue_addr;
  logic [LINE_W-1:0] cb_queue_buf;
  logic cb_queue_ready = 1'b0;
  logic pb_valid;
  logic [LINE_W-1:0] pb_line;
  logic [2:0] pb_word;
  logic [31:0] pb_data;
  logic [3:0] pb_byte_en;
  logic pb_merge;
  logic pb_ready = 1'b0;
  bist_cmd_t bist_cmd;
  logic [2:0][63:0] bist_dout;

  assign bist_cmd = '0;

  dcache dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .cpu_run(1'b1),
    .mem_valid(mem_valid),
    .mem_load(mem_load),
    .mem_store(mem_store),
    .mem_fence(mem_fence),
    .mem_addr(mem_addr),
    .mem_size(mem_size),
    .mem_unsigned(mem_unsigned),
    .mem_wdata(mem_wdata),
    .mem_flush(mem_flush),
    .mem_hold_load(mem_hold_load),
    .mem_hold_store(mem_hold_store),
    .mem_rdata(mem_rdata),
    .mem_replay(mem_replay),
    .mem_pending(mem_pending),
    .mem_late_valid(mem_late_valid),
    .mem_late_data(mem_late_data),
    .busy(busy),
    .dc_miss_valid(dc_miss_valid),
    .dc_miss_line(dc_miss_line),
    .dc_miss_word(dc_miss_word),
    .dc_miss_ready(dc_miss_ready),
    .refill_valid(refill_valid),
    .refill_dcache(refill_dcache),
    .refill_word(refill_word),
    .refill_data(refill_data),
    .io_valid(io_valid),
    .io_write(io_write),
    .io_addr(io_addr),
    .io_wdata(io_wdata),
    .io_byte_en(io_byte_en),
    .io_ready(io_ready),
    .io_rvalid(io_rvalid),
    .io_rdata(io_rdata),
    .snoop_valid(snoop_valid),
    .snoop_line(snoop_line),
    .snoop_write(snoop_write),
    .snoop_buf_line(snoop_buf_line),
    .snoop_ready(snoop_ready),
    .snoop_done(snoop_done),
    .snoop_dirty(snoop_dirty),
    .snoop_release(snoop_release),
    .cb_alloc_valid(cb_alloc_valid),
    .cb_alloc_ready(cb_alloc_ready),
    .cb_alloc_line(cb_alloc_line),
    .cb_queue_valid(cb_queue_valid),
    .cb_queue_addr(cb_queue_addr),
    .cb_queue_buf(cb_queue_buf),
    .cb_queue_ready(cb_queue_ready),
    .pb_valid(pb_valid),
    .pb_line(pb_line),
    .pb_word(pb_word),
    .pb_data(pb_data),
    .pb_byte_en(pb_byte_en),
    .pb_merge(pb_merge),
    .pb_ready(pb_ready),
    .bist_cmd(bist_cmd),
    .bist_dout(bist_dout)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int store_done_cycle;
  logic pb_merge_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // ------------------------------------------------------------------
  // SDRAM image and the architectural view the processor must see

  logic [31:0] sdram [16384];
  logic [31:0] expect_mem [16384];

  function automatic int word_index(input logic [31:0] addr);
    return int'(addr[15:2]);
  endfunction

  // ------------------------------------------------------------------
  // refill service

  typedef struct {
    logic [23:5] line;
    logic [2:0] word;
  } refill_t;

  refill_t refill_queue [$];
  int refill_latency = 10;
  int refill_requests = 0;
  int miss_accept_cycle;
  int refill_end_cycle;

  assign dc_miss_ready = rst_n & dc_miss_valid & (cycle % 2 == 1);

  always @(posedge clk) begin
    if (dc_miss_valid & dc_miss_ready) begin
      refill_queue.push_back('{dc_miss_line, dc_miss_word});
      miss_accept_cycle <= cycle;
      refill_requests++;
    end
  end

  initial begin
    refill_t request;
    logic [2:0] order;
    forever begin
      @(negedge clk);
      if (refill_queue.size() != 0) begin
        request = refill_queue.pop_front();
        repeat (refill_latency) @(negedge clk);
        for (int i = 0; i < 8; i++) begin
          order = {request.word[2] ^ (i >= 4), 2'(request.word[1:0] + 2'(i))};
          refill_valid = 1'b1;
          refill_dcache = 1'b1;
          refill_word = order;
          refill_data = sdram[{request.line[15:5], order}];
          @(negedge clk);
          refill_valid = 1'b0;
          @(negedge clk);
        end
        refill_end_cycle = cycle;
      end
    end
  end

  // ------------------------------------------------------------------
  // buffer lines: copy-back allocation, processor port, copy-back queue

  logic [31:0] buffer [128][8];
  logic [3:0] buffer_pci [128][8];
  logic [7:0] buffer_written [128];
  logic [LINE_W-1:0] next_line = 7'd9;
  int copybacks = 0;
  int allocations = 0;
  int alloc_cycle;
  int queue_cycle;
  logic [23:5] last_copyback;
  logic cb_queue_hold = 1'b0;

  assign cb_alloc_line = next_line;

  always @(posedge clk) begin
    cb_alloc_ready <= rst_n & cb_alloc_valid & ~cb_alloc_ready & (cycle % 3 == 0);
    cb_queue_ready <= rst_n & cb_queue_valid & ~cb_queue_ready & (cycle % 2 == 0) & ~cb_queue_hold;
    pb_ready <= rst_n & (cycle % 4 != 2);
    if (cb_alloc_valid & cb_alloc_ready) begin
      alloc_cycle <= cycle;
      allocations++;
      for (int w = 0; w < 8; w++) begin
        buffer_pci[cb_alloc_line][w] <= 4'd0;
      end
      buffer_written[cb_alloc_line] <= 8'd0;
      // copy-back lines come from 0 to 39, snoops use the lines above
      next_line <= (next_line == 7'd39) ? 7'd0 : next_line + 7'd1;
    end
    if (pb_valid & pb_ready) begin
      for (int b = 0; b < 4; b++) begin
        if (~pb_merge | ~buffer_pci[pb_line][pb_word][b]) begin
          buffer[pb_line][pb_word][8*b +: 8] <= pb_data[8*b +: 8];
        end
      end
      buffer_written[pb_line][pb_word] <= 1'b1;
    end
    if (cb_queue_valid & cb_queue_ready) begin
      check(buffer_written[cb_queue_buf] == 8'hff, "copy-back line fully written before it is queued");
      for (int w = 0; w < 8; w++) begin
        sdram[{cb_queue_addr[15:5], 3'(w)}] = buffer[cb_queue_buf][w];
      end
      copybacks++;
      queue_cycle <= cycle;
      last_copyback <= cb_queue_addr;
    end
  end

  // ------------------------------------------------------------------
  // uncached port standing in for xbar: one access at a time, answered
  // three cycles after it is taken

  typedef struct {
    logic write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [3:0] byte_en;
  } io_access_t;

  io_access_t io_log [$];
  int io_wait = 0;

  function automatic logic [31:0] io_word(input logic [31:0] addr);
    return 32'h4433_2211 ^ {4{addr[9:2]}};
  endfunction

  always @(posedge clk) begin
    io_rvalid <= 1'b0;
    if (~rst_n) begin
      io_ready <= 1'b0;
      io_wait <= 0;
    end else if (io_valid & io_ready) begin
      io_log.push_back('{io_write, io_addr, io_wdata, io_byte_en});
      io_ready <= 1'b0;
      io_wait <= 3;
    end else if (io_wait > 1) begin
      io_wait <= io_wait - 1;
    end else if (io_wait == 1) begin
      io_wait <= 0;
      io_rvalid <= 1'b1;
      io_rdata <= io_word(io_log[$].addr);
    end else begin
      io_ready <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // pipeline driver: one access at a time, replayed as the pipeline does

  task automatic drive_idle();
    mem_valid = 1'b0;
    mem_load = 1'b0;
    mem_store = 1'b0;
    mem_fence = 1'b0;
  endtask

  task automatic access(input logic store, input logic [31:0] addr, input logic [1:0] size, input logic [31:0] wdata, output logic [31:0] rdata);
    logic done;
    done = 1'b0;
    while (!done) begin
      @(negedge clk);
      while (store ? mem_hold_store : mem_hold_load) begin
        @(negedge clk);
      end
      mem_valid = 1'b1;
      mem_load = ~store;
      mem_store = store;
      mem_addr = addr;
      mem_size = size;
      mem_unsigned = 1'b1;
      mem_wdata = wdata;
      @(negedge clk);
      drive_idle();
      @(negedge clk);
      rdata = mem_rdata;
      if (mem_pending) begin
        // a load miss completes with its critical word
        @(negedge clk);
        mem_flush = 1'b1;
        @(negedge clk);
        mem_flush = 1'b0;
        @(posedge clk iff mem_late_valid);
        rdata = mem_late_data;
        done = 1'b1;
      end else if (mem_replay) begin
        // issue again at once, the holds keep the access in E while the cache is busy
        @(negedge clk);
        mem_flush = 1'b1;
        @(negedge clk);
        mem_flush = 1'b0;
      end else begin
        done = 1'b1;
      end
    end
  endtask

  logic [31:0] scratch;

  task automatic store_word(input logic [31:0] addr, input logic [31:0] value);
    access(1'b1, addr, 2'b10, value, scratch);
    expect_mem[word_index(addr)] = value;
  endtask

  task automatic load_check(input logic [31:0] addr, input string what);
    logic [31:0] value;
    access(1'b0, addr, 2'b10, '0, value);
    check(value === expect_mem[word_index(addr)], $sformatf("%s: load %h returned %h, expected %h", what, addr, value, expect_mem[word_index(addr)]));
  endtask

  // ------------------------------------------------------------------
  // snoop driver standing in for bufmgr

  int snoop_ready_cycle;
  int snoop_done_cycle;
  logic last_snoop_dirty;

  task automatic snoop(input logic write, input logic [31:0] addr, input logic [LINE_W-1:0] line, input logic [31:0] pci_word [8], input logic [3:0] pci_bytes [8]);
    for (int w = 0; w < 8; w++) begin
      buffer[line][w] = pci_word[w];
      buffer_pci[line][w] = write ? pci_bytes[w] : 4'd0;
    end
    buffer_written[line] = 8'd0;
    @(negedge clk);
    snoop_valid = 1'b1;
    snoop_line = addr[23:5];
    snoop_write = write;
    snoop_buf_line = line;
    do begin
      @(negedge clk);
    end while (!snoop_ready);
    snoop_ready_cycle = cycle;
    @(negedge clk);
    snoop_valid = 1'b0;
    while (!snoop_done) begin
      @(negedge clk);
    end
    snoop_done_cycle = cycle;
    last_snoop_dirty = snoop_dirty;

    // a read of a line that was not dirty is fetched from SDRAM behind the snoop
    if (!write && !last_snoop_dirty) begin
      for (int w = 0; w < 8; w++) begin
        buffer[line][w] = sdram[{addr[15:5], 3'(w)}];
      end
    end
  endtask

  // queue the posted or read line and release the snoop
  task automatic finish_snoop(input logic write, input logic [31:0] addr, input logic [LINE_W-1:0] line, input logic [3:0] pci_bytes [8]);
    for (int w = 0; w < 8; w++) begin
      for (int b = 0; b < 4; b++) begin
        if (last_snoop_dirty | (write & pci_bytes[w][b])) begin
          sdram[{addr[15:5], 3'(w)}][8*b +: 8] = buffer[line][w][8*b +: 8];
        end
      end
    end
    repeat (2) @(negedge clk);
    snoop_release = 1'b1;
    @(negedge clk);
    snoop_release = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // random traffic: the processor owns bytes 2 and 3 of every word and PCI
  // bytes 0 and 1, so the final contents are exact whatever the order

  localparam logic [31:0] RANDOM_BASE = 32'h0000_c000;

  logic [15:0] cpu_half [16384];
  logic [15:0] pci_half [16384];
  int store_log_cycle [$];
  int store_log_word [$];
  logic [15:0] store_log_value [$];
  logic traffic_on = 1'b0;
  int random_snoops = 0;
  int copybacks_seen;

  function automatic logic [31:0] random_line();
    logic [1:0] tag;
    logic set;
    tag = 2'($urandom_range(0, 3));
    set = 1'($urandom_range(0, 1));
    return RANDOM_BASE + {19'd0, tag, 11'd0} + (set ? 32'h0000_00e0 : 32'h0000_0060);
  endfunction

  task automatic fence();
    @(negedge clk);
    while (mem_hold_store) begin
      @(negedge clk);
    end
    mem_valid = 1'b1;
    mem_fence = 1'b1;
    @(negedge clk);
    drive_idle();
    @(negedge clk);
    @(negedge clk);
    mem_flush = 1'b1;
    @(negedge clk);
    mem_flush = 1'b0;
    while (busy) begin
      @(negedge clk);
    end
  endtask

  // the processor half of a word as of the end of a cycle
  function automatic logic [15:0] cpu_half_at(input int index, input int at_cycle);
    logic [15:0] value;
    value = sdram_initial(index) >> 16;
    for (int i = 0; i < store_log_cycle.size(); i++) begin
      if (store_log_word[i] == index && store_log_cycle[i] <= at_cycle) begin
        value = store_log_value[i];
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] sdram_initial(input int index);
    return 32'h5a00_0000 + 32'(index);
  endfunction

  task automatic random_snooper();
    logic [31:0] addr;
    logic write;
    logic [LINE_W-1:0] line;
    int base;
    while (traffic_on) begin
      repeat ($urandom_range(0, 25)) @(negedge clk);
      addr = random_line();
      write = ($urandom_range(0, 9) < 7);
      line = 7'(50 + random_snoops % 40);
      base = word_index(addr);
      for (int w = 0; w < 8; w++) begin
        pci_word[w] = $urandom();
        pci_bytes[w] = ($urandom_range(0, 1) == 1) ? 4'b0011 : 4'b0000;
      end
      snoop(write, addr, line, pci_word, pci_bytes);
      if (write) begin
        for (int w = 0; w < 8; w++) begin
          if (pci_bytes[w] != 4'd0) begin
            pci_half[base + w] = pci_word[w][15:0];
          end
        end
      end else begin
        for (int w = 0; w < 8; w++) begin
          check(buffer[line][w][15:0] == pci_half[base + w], $sformatf("PCI read of %h word %0d: PCI half %h, expected %h", addr, w, buffer[line][w][15:0], pci_half[base + w]));
          // a store whose refill was in flight at the compare completes before the snoop acts
          check((buffer[line][w][31:16] == cpu_half_at(base + w, snoop_ready_cycle)) | (buffer[line][w][31:16] == cpu_half_at(base + w, snoop_done_cycle)),
                $sformatf("PCI read of %h word %0d: processor half %h, expected %h or %h", addr, w, buffer[line][w][31:16], cpu_half_at(base + w, snoop_ready_cycle), cpu_half_at(base + w, snoop_done_cycle)));
        end
      end
      finish_snoop(write, addr, line, pci_bytes);
      random_snoops++;
    end
  endtask

  task automatic random_traffic(input int count);
    logic [31:0] addr;
    logic [31:0] value;
    int index;
    int choice;

    $display("random loads and stores against random snoops");
    for (int i = 0; i < 16384; i++) begin
      cpu_half[i] = sdram[i][31:16];
      pci_half[i] = sdram[i][15:0];
    end
    for (int l = 0; l < 8; l++) begin
      for (int w = 0; w < 8; w++) begin
        index = word_index(RANDOM_BASE + 32'(l / 2 * 2048) + ((l % 2 == 1) ? 32'h0e0 : 32'h060)) + w;
        check(sdram[index] == sdram_initial(index), "random lines start untouched");
      end
    end
    traffic_on = 1'b1;
    fork
      random_snooper();
      begin
        for (int n = 0; n < count; n++) begin
          addr = random_line() + 32'(4 * $urandom_range(0, 7));
          index = word_index(addr);
          choice = $urandom_range(0, 19);
          if (choice < 9) begin
            value = $urandom();
            access(1'b1, addr + 32'd2, 2'b01, {16'd0, value[15:0]}, scratch);
            cpu_half[index] = value[15:0];
            store_log_cycle.push_back(cycle);
            store_log_word.push_back(index);
            store_log_value.push_back(value[15:0]);
          end else if (choice < 16) begin
            access(1'b0, addr + 32'd2, 2'b01, '0, value);
            check(value == {16'd0, cpu_half[index]}, $sformatf("halfword load %h returned %h, expected %h", addr + 2, value, cpu_half[index]));
          end else begin
            access(1'b0, addr, 2'b10, '0, value);
            check(value[31:16] == cpu_half[index], $sformatf("word load %h returned %h, processor half expected %h", addr, value, cpu_half[index]));
          end
        end
        traffic_on = 1'b0;
      end
    join

    // leave a few lines dirty for the fence
    for (int n = 0; n < 6; n++) begin
      addr = random_line() + 32'(4 * $urandom_range(0, 7));
      index = word_index(addr);
      value = $urandom();
      access(1'b1, addr + 32'd2, 2'b01, {16'd0, value[15:0]}, scratch);
      cpu_half[index] = value[15:0];
    end
    copybacks_seen = copybacks;
    fence();
    check(copybacks > copybacks_seen, "the fence wrote dirty lines back");
    for (int l = 0; l < 8; l++) begin
      for (int w = 0; w < 8; w++) begin
        index = word_index(RANDOM_BASE + 32'(l / 2 * 2048) + ((l % 2 == 1) ? 32'h0e0 : 32'h060)) + w;
        check(sdram[index] == {cpu_half[index], pci_half[index]}, $sformatf("after the fence, word %h holds %h, expected %h", index * 4, sdram[index], {cpu_half[index], pci_half[index]}));
      end
    end
    // the fence leaves every line clean, so a PCI read finds nothing dirty
    for (int l = 0; l < 8; l++) begin
      logic [31:0] line_addr;
      line_addr = RANDOM_BASE + 32'(l / 2 * 2048) + ((l % 2 == 1) ? 32'h0e0 : 32'h060);
      snoop(1'b0, line_addr, 7'd90, pci_word, pci_bytes);
      check(~last_snoop_dirty, $sformatf("line %h clean after the fence", line_addr));
      finish_snoop(1'b0, line_addr, 7'd90, pci_bytes);
    end
    check(fill_hits > 0, "loads hit words of a line being filled");
    check(lost_reads > 0, "loads lost their read to a refill word and replayed");
    $display("%0d accesses, %0d snoops, %0d hits in a filling line, %0d lost reads", count, random_snoops, fill_hits, lost_reads);
  endtask

  // A miss picks the way of a line that a PCI read is copying. The case runs
  // in a process of its own, and the PCI read in another beside its loads.
  logic victim_case_go = 1'b0;
  logic victim_case_done = 1'b0;
  logic victim_snoop_go = 1'b0;
  logic victim_snoop_finished = 1'b0;

  initial begin
    wait (victim_snoop_go);
    snoop(1'b0, 32'h0000_e040, 7'd46, pci_word, pci_bytes);
    victim_snoop_finished = 1'b1;
  end

  initial begin
    wait (victim_case_go);
    $display("miss whose victim is being copied for a PCI read");
    store_word(32'h0000_e040, 32'h0e0e_0404);
    load_check(32'h0000_e840, "other way, so the stored line is the victim");
    victim_snoop_go = 1'b1;
    wait (snoop_ready);
    load_check(32'h0000_f040, "miss that picks the snooped line's way");
    wait (victim_snoop_finished);
    check(last_snoop_dirty, "the PCI read found the stored line dirty");
    check(buffer[46][0] == 32'h0e0e_0404, $sformatf("PCI read returned %h", buffer[46][0]));
    finish_snoop(1'b0, 32'h0000_e040, 7'd46, pci_bytes);
    while (busy) begin
      @(negedge clk);
    end
    check(sdram[word_index(32'h0000_e040)] == 32'h0e0e_0404, $sformatf("SDRAM holds %h", sdram[word_index(32'h0000_e040)]));
    load_check(32'h0000_e040, "stored line again");
    victim_case_done = 1'b1;
  end

  // ------------------------------------------------------------------
  // tests

  logic [31:0] pci_word [8];
  logic [3:0] pci_bytes [8];

  // PCI writes bytes 0 and 1 of every word with a pattern
  task automatic posted_pattern(input logic [31:0] base);
    for (int w = 0; w < 8; w++) begin
      pci_word[w] = base + 32'(w * 32'h0101_0101);
      pci_bytes[w] = 4'b0011;
    end
  endtask

  task automatic apply_posted(input logic [31:0] addr);
    for (int w = 0; w < 8; w++) begin
      expect_mem[{addr[15:5], 3'(w)}][15:0] = pci_word[w][15:0];
    end
  endtask

  // evict a line by filling both ways of its set with other lines
  task automatic evict(input logic [31:0] addr);
    load_check(addr ^ 32'h0000_0800, "evicting load");
    load_check(addr ^ 32'h0000_1000, "evicting load");

    // the last load returns with its critical word, before a copy-back is queued
    while (busy) begin
      @(negedge clk);
    end
  endtask

  // One uncached access of each size at each offset. The request carries
  // the byte address of its lowest enabled byte, which a PCI I/O cycle
  // drives on AD[1:0], and a load returns its bytes from their lanes.
  task automatic uncached_case(input logic store, input logic [31:0] addr, input logic [1:0] size);
    logic [3:0] bytes;
    logic [31:0] low_addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] word;
    int requests_before;
    string what;

    case (size)
      2'b00: bytes = 4'b0001 << addr[1:0];
      2'b01: bytes = addr[1] ? 4'b1100 : 4'b0011;
      default: bytes = 4'b1111;
    endcase
    low_addr = {addr[31:2], 2'b00};
    for (int b = 3; b >= 0; b--) begin
      if (bytes[b]) begin
        low_addr[1:0] = 2'(b);
      end
    end
    what = $sformatf("load of size %0d at %h", 1 << size, addr);
    if (store) begin
      what = $sformatf("store of size %0d at %h", 1 << size, addr);
    end
    data = 32'h00c3_a596 ^ addr;
    requests_before = io_log.size();
    access(store, addr, size, data, value);
    check(io_log.size() == requests_before + 1, $sformatf("%s: %0d uncached requests", what, io_log.size() - requests_before));
    if (io_log.size() == requests_before + 1) begin
      check(io_log[requests_before].write == store, $sformatf("%s: request write flag %b", what, io_log[requests_before].write));
      check(io_log[requests_before].byte_en == bytes,
            $sformatf("%s: byte enables %b, expected %b", what, io_log[requests_before].byte_en, bytes));
      check(io_log[requests_before].addr == low_addr,
            $sformatf("%s: request address %h, expected %h (lowest enabled byte)", what, io_log[requests_before].addr, low_addr));
      for (int b = 0; b < 4; b++) begin
        if (store && bytes[b]) begin
          check(io_log[requests_before].wdata[8*b +: 8] == data[8*(b - int'(low_addr[1:0])) +: 8],
                $sformatf("%s: store data %h on lane %0d", what, io_log[requests_before].wdata, b));
        end
      end
    end
    if (!store) begin
      word = io_word(addr) >> (8 * low_addr[1:0]);
      case (size)
        2'b00: word = {24'd0, word[7:0]};
        2'b01: word = {16'd0, word[15:0]};
        default: ;
      endcase
      check(value == word, $sformatf("%s: load returned %h, expected %h", what, value, word));
    end
  endtask

  initial begin
    int refills_before;
    int copybacks_before;
    int lost_before;
    int fill_before;
    logic [31:0] value;

    for (int i = 0; i < 16384; i++) begin
      sdram[i] = 32'h5a00_0000 + 32'(i);
      expect_mem[i] = sdram[i];
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    $display("load miss, refill, load hit");
    refills_before = refill_requests;
    load_check(32'h0000_2044, "first load");
    check(refill_requests == refills_before + 1, "one refill for the first load");
    load_check(32'h0000_2058, "hit in the same line");
    check(refill_requests == refills_before + 1, "no refill for a hit");

    $display("store hit, then loads forwarded from the store buffer");
    store_word(32'h0000_2048, 32'h1111_2222);
    load_check(32'h0000_2048, "load after store");
    access(1'b1, 32'h0000_2049, 2'b00, 32'h0000_00ab, scratch);
    expect_mem[word_index(32'h2048)][15:8] = 8'hab;
    access(1'b0, 32'h0000_2049, 2'b00, '0, value);
    check(value == 32'h0000_00ab, $sformatf("byte load after byte store returned %h", value));
    load_check(32'h0000_2048, "word after byte store");

    $display("back-to-back store and load to one word");
    @(negedge clk);
    mem_valid = 1'b1;
    mem_store = 1'b1;
    mem_load = 1'b0;
    mem_addr = 32'h0000_2050;
    mem_size = 2'b10;
    mem_wdata = 32'hfeed_0001;
    @(negedge clk);
    mem_store = 1'b0;
    mem_load = 1'b1;
    @(negedge clk);
    drive_idle();
    check(~mem_replay, "store in M2 hits");
    @(negedge clk);
    check(~mem_replay & (mem_rdata == 32'hfeed_0001), $sformatf("load right behind the store returned %h", mem_rdata));
    expect_mem[word_index(32'h2050)] = 32'hfeed_0001;

    $display("miss with a clean victim");
    copybacks_before = copybacks;
    load_check(32'h0000_2100, "first way");
    load_check(32'h0000_2900, "second way");
    load_check(32'h0000_3100, "clean victim");
    check(copybacks == copybacks_before, "no copy-back for clean victims");

    $display("miss with a dirty victim");
    store_word(32'h0000_4080, 32'h0bad_cafe);
    load_check(32'h0000_4880, "other way");
    load_check(32'h0000_5080, "dirty victim out");

    // the load returns with its critical word, the copy-back may still be going on
    while (busy) begin
      @(negedge clk);
    end
    check(copybacks == copybacks_before + 1, "one copy-back for the dirty victim");
    check(last_copyback == 19'(32'h4080 >> 5), "copy-back of the victim line");
    check(alloc_cycle < miss_accept_cycle, "refill requested after the copy-back line was given");
    check(queue_cycle > miss_accept_cycle, "copy-back queued after the refill");
    check(sdram[word_index(32'h4080)] == 32'h0bad_cafe, "victim data in SDRAM");
    load_check(32'h0000_4080, "victim read again");

    $display("copy-back queue full until the refill has ended");
    // The queue may hold the copy-back off for any time, so the last refill
    // word can arrive while the dirty victim still waits to be queued.
    copybacks_before = copybacks;
    store_word(32'h0000_4180, 32'h0bad_f00d);
    load_check(32'h0000_4980, "other way");
    cb_queue_hold = 1'b1;
    load_check(32'h0000_5180, "dirty victim out behind a full queue");
    wait (refill_end_cycle > miss_accept_cycle);
    repeat (4) @(negedge clk);
    cb_queue_hold = 1'b0;
    while (busy) begin
      @(negedge clk);
    end
    check(copybacks == copybacks_before + 1, "one copy-back behind the full queue");
    check(queue_cycle > refill_end_cycle, "copy-back queued after the last refill word");
    check(sdram[word_index(32'h4180)] == 32'h0bad_f00d, "victim data in SDRAM after the full queue");
    load_check(32'h0000_5184, "refilled line after the full queue");
    load_check(32'h0000_4180, "victim read again after the full queue");

    $display("loads while a line fills");
    load_check(32'h0000_b000, "line that stays");
    lost_before = lost_reads;
    fill_before = fill_hits;
    load_check(32'h0000_b104, "miss that starts the fill");
    for (int i = 0; i < 12; i++) begin
      load_check(32'h0000_b000 + 32'(4 * (i % 8)), "load of another line during the fill");
      load_check(32'h0000_b100 + 32'(4 * ((i + 1) % 8)), "load of the filling line");
    end
    check(lost_reads > lost_before, "a load lost its read to a refill word");
    check(fill_hits > fill_before, "a load hit the filling line");

    $display("snoop, PCI write to a clean line");
    load_check(32'h0000_6000, "clean line");
    posted_pattern(32'h7100_0000);
    snoop(1'b1, 32'h0000_6000, 7'd40, pci_word, pci_bytes);
    check(~last_snoop_dirty, "clean line reports no dirty data");
    apply_posted(32'h0000_6000);
    finish_snoop(1'b1, 32'h0000_6000, 7'd40, pci_bytes);
    refills_before = refill_requests;
    load_check(32'h0000_6004, "load after PCI write");
    check(refill_requests == refills_before + 1, "PCI write invalidated the clean line");

    $display("snoop, PCI write to a dirty line merges");
    store_word(32'h0000_6008, 32'hdddd_eeee);
    store_word(32'h0000_6010, 32'h1234_4321);
    posted_pattern(32'h7200_0000);
    snoop(1'b1, 32'h0000_6000, 7'd41, pci_word, pci_bytes);
    check(last_snoop_dirty, "dirty line reported");
    check(pb_merge_seen, "copy used the merge flag");
    apply_posted(32'h0000_6000);
    finish_snoop(1'b1, 32'h0000_6000, 7'd41, pci_bytes);
    for (int w = 0; w < 8; w++) begin
      check(sdram[word_index(32'h6000) + w] == expect_mem[word_index(32'h6000) + w], $sformatf("merged word %0d is %h, expected %h", w, sdram[word_index(32'h6000) + w], expect_mem[word_index(32'h6000) + w]));
    end
    refills_before = refill_requests;
    load_check(32'h0000_6008, "load after merge");
    check(refill_requests == refills_before + 1, "PCI write invalidated the dirty line");

    $display("snoop, PCI read of a dirty line");
    store_word(32'h0000_600c, 32'h0f0f_0f0f);
    snoop(1'b0, 32'h0000_6000, 7'd42, pci_word, pci_bytes);
    check(last_snoop_dirty, "dirty line reported to the read");
    for (int w = 0; w < 8; w++) begin
      check(buffer[42][w] == expect_mem[word_index(32'h6000) + w], $sformatf("read line word %0d is %h", w, buffer[42][w]));
    end
    finish_snoop(1'b0, 32'h0000_6000, 7'd42, pci_bytes);
    refills_before = refill_requests;
    load_check(32'h0000_600c, "line stays valid");
    check(refill_requests == refills_before, "no refill after a PCI read");
    copybacks_before = copybacks;
    evict(32'h0000_6000);
    check(copybacks == copybacks_before, "line left clean by the PCI read");

    $display("snoop, store in M2 to the snooped line");
    for (int delay = 0; delay <= 4; delay++) begin
      logic [31:0] final_value;
      logic [31:0] store_value;
      store_value = 32'h5700_0000 + 32'(delay);
      load_check(32'h0000_7000, "line present");
      posted_pattern(32'h7300_0000 + 32'(delay));
      fork
        begin
          repeat (2) @(negedge clk);
          snoop(1'b1, 32'h0000_7000, 7'd43, pci_word, pci_bytes);
          finish_snoop(1'b1, 32'h0000_7000, 7'd43, pci_bytes);
        end
        begin
          repeat (delay) @(negedge clk);
          access(1'b1, 32'h0000_7000, 2'b10, store_value, scratch);
        end
      join
      access(1'b0, 32'h0000_7000, 2'b10, '0, final_value);
      check((final_value == store_value) | (final_value == {store_value[31:16], pci_word[0][15:0]}),
            $sformatf("store %0d cycles ahead of the snoop: load returned %h", delay, final_value));
      for (int w = 1; w < 8; w++) begin
        expect_mem[word_index(32'h7000) + w][15:0] = pci_word[w][15:0];
      end
      expect_mem[word_index(32'h7000)] = final_value;
      evict(32'h0000_7000);
      check(sdram[word_index(32'h7000)] == final_value, $sformatf("store %0d cycles ahead of the snoop: SDRAM holds %h, load saw %h", delay, sdram[word_index(32'h7000)], final_value));
      load_check(32'h0000_701c, "rest of the line");
    end

    check(store_during_compare >= 2, $sformatf("stores in M2 while the snoop compares: %0d", store_during_compare));
    check(store_blocked >= 2, $sformatf("stores stalled by the snoop: %0d", store_blocked));

    $display("snoop while the refill of its line is in flight");
    fork
      begin
        access(1'b1, 32'h0000_8004, 2'b10, 32'h0c0c_0c0c, scratch);
        expect_mem[word_index(32'h8004)] = 32'h0c0c_0c0c;
        store_done_cycle = cycle;
      end
      begin
        wait (dc_miss_valid & dc_miss_ready);
        @(negedge clk);
        posted_pattern(32'h7400_0000);
        snoop(1'b1, 32'h0000_8000, 7'd44, pci_word, pci_bytes);
      end
    join
    check(snoop_done_cycle > refill_end_cycle, "snoop acts after the refill");
    check(snoop_done_cycle > store_done_cycle, "snoop acts after the store that missed");
    check(last_snoop_dirty, "store merged into the posted line");
    apply_posted(32'h0000_8000);
    finish_snoop(1'b1, 32'h0000_8000, 7'd44, pci_bytes);
    check(sdram[word_index(32'h8004)] == {16'h0c0c, pci_word[1][15:0]}, $sformatf("store kept beside the PCI bytes, SDRAM holds %h", sdram[word_index(32'h8004)]));
    load_check(32'h0000_8004, "load after the merge");

    $display("snoop of a dirty victim whose copy-back is not yet queued");
    store_word(32'h0000_9040, 32'h0a0a_0b0b);
    load_check(32'h0000_9840, "other way");
    fork
      load_check(32'h0000_a040, "load that evicts the dirty line");
      begin
        wait (cb_alloc_valid);
        @(negedge clk);
        posted_pattern(32'h7500_0000);
        snoop(1'b1, 32'h0000_9040, 7'd45, pci_word, pci_bytes);
      end
    join
    check(snoop_done_cycle > queue_cycle, "snoop acts after the copy-back is queued");
    check(last_copyback == 19'(32'h9040 >> 5), "copy-back of the snooped line");
    check(~last_snoop_dirty, "the line left the cache with its copy-back");
    apply_posted(32'h0000_9040);
    finish_snoop(1'b1, 32'h0000_9040, 7'd45, pci_bytes);
    check(sdram[word_index(32'h9040)] == {16'h0a0a, pci_word[0][15:0]}, $sformatf("copy-back then PCI bytes, SDRAM holds %h", sdram[word_index(32'h9040)]));
    load_check(32'h0000_9040, "load after both");

    victim_case_go = 1'b1;
    wait (victim_case_done);

    $display("uncached loads and stores carry the address of their lowest byte");
    for (int offset = 0; offset < 4; offset++) begin
      for (int size = 0; size < 3; size++) begin
        uncached_case(1'b1, 32'h4000_0100 + 32'(offset), 2'(size));
        uncached_case(1'b0, 32'h4000_0104 + 32'(offset), 2'(size));
        uncached_case(1'b1, 32'h8000_0240 + 32'(offset), 2'(size));
        uncached_case(1'b0, 32'h8000_0244 + 32'(offset), 2'(size));
      end
    end

    random_traffic(600);

    // bufmgr keeps one line for cb_alloc alone, so every line taken must
    // come back as a queued copy-back
    while (busy) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    check(allocations == copybacks, $sformatf("%0d copy-back lines taken, %0d queued", allocations, copybacks));

    repeat (10) @(negedge clk);
    if (errors == 0) begin
      $display("PASS dcache_tb: %0d checks", checks);
    end else begin
      $display("FAIL dcache_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  // count the snoop timings that the store cases reach
  int store_during_compare = 0;
  int store_blocked = 0;
  int fill_hits = 0;
  int lost_reads = 0;

  always @(posedge clk) begin
    if (pb_valid & pb_ready & pb_merge) begin
      pb_merge_seen <= 1'b1;
    end
    if (dut.m2_store_live & (dut.snoop_state inside {dut.SN_TAG, dut.SN_TAG_WAIT, dut.SN_COMPARE}) & (dut.m2_addr[23:5] == dut.snoop_line_q)) begin
      store_during_compare++;
    end
    if (dut.m2_store_live & dut.m2_blocked) begin
      store_blocked++;
    end
    if (dut.m2_complete & dut.fill_hit) begin
      fill_hits++;
    end
    if (dut.m2_cached_access & dut.m2_lost) begin
      lost_reads++;
    end
  end

  initial begin
    repeat (50000) @(posedge clk);
    $display("FAIL dcache_tb: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

// behavioural clock gate for simulation
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
