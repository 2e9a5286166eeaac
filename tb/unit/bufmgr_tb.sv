// Buffer manager bench

module bufmgr_tb;
  import zillah_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pci_down = 1'b0;

  logic in_valid = 1'b0;
  in_msg_t in_msg = '0;
  logic in_pop;
  logic rd_push;
  rd_msg_t rd_msg;
  logic rd_ready = 1'b1;

  logic snoop_valid;
  logic [23:5] snoop_line;
  logic snoop_write;
  logic [LINE_W-1:0] snoop_buf_line;
  logic snoop_ready = 1'b0;
  logic snoop_done = 1'b0;
  logic snoop_dirty = 1'b0;
  logic snoop_release;

  logic cb_alloc_valid = 1'b0;
  logic cb_alloc_ready;
  logic [LINE_W-1:0] cb_alloc_line;
  logic cb_queue_valid = 1'b0;
  logic [23:5] cb_queue_addr = '0;
  logic [LINE_W-1:0] cb_queue_buf = '0;
  logic cb_queue_ready;

  logic pb_valid = 1'b0;
  logic [LINE_W-1:0] pb_line = '0;
  logic [2:0] pb_word = '0;
  logic [31:0] pb_data = '0;
  logic [3:0] pb_byte_en = '0;
  logic pb_merge = 1'b0;
  logic pb_ready;

  logic line_valid;
  sched_req_t line_req;
  logic line_ready = 1'b1;

  logic reg_valid;
  logic reg_write;
  logic [11:2] reg_index;
  logic [31:0] reg_wdata;
  logic [3:0] reg_byte_en;
  logic reg_ready = 1'b0;
  logic reg_rvalid = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic done_valid;
  logic done_last;
  logic done_error;
  logic [31:0] done_data;

  logic sb_fetch_valid = 1'b0;
  logic [LINE_W-1:0] sb_fetch_line = '0;
  logic sb_fetch_ready;
  logic sb_word_valid;
  logic [2:0] sb_word_index;
  logic [31:0] sb_word_data;
  logic [3:0] sb_word_byte_en;
  logic sb_fill_valid = 1'b0;
  logic [LINE_W-1:0] sb_fill_line = '0;
  logic [2:0] sb_fill_word = '0;
  logic [31:0] sb_fill_data = '0;
  logic sb_fill_ready;

  bist_cmd_t bist_cmd = '0;
  logic [3:0][31:0] bank_bist_dout;

  always #3.75 clk = ~clk;

  bufmgr dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .pci_down(pci_down),
    .in_valid(in_valid),
    .in_msg(in_msg),
    .in_pop(in_pop),
    .rd_push(rd_push),
    .rd_msg(rd_msg),
    .rd_ready(rd_ready),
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
    .line_valid(line_valid),
    .line_req(line_req),
    .line_ready(line_ready),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_byte_en(reg_byte_en),
    .reg_ready(reg_ready),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .done_valid(done_valid),
    .done_last(done_last),
    .done_error(done_error),
    .done_data(done_data),
    .sb_fetch_valid(sb_fetch_valid),
    .sb_fetch_line(sb_fetch_line),
    .sb_fetch_ready(sb_fetch_ready),
    .sb_word_valid(sb_word_valid),
    .sb_word_index(sb_word_index),
    .sb_word_data(sb_word_data),
    .sb_word_byte_en(sb_word_byte_en),
    .sb_fill_valid(sb_fill_valid),
    .sb_fill_line(sb_fill_line),
    .sb_fill_word(sb_fill_word),
    .sb_fill_data(sb_fill_data),
    .sb_fill_ready(sb_fill_ready),
    .bist_cmd(bist_cmd),
    .bank_bist_dout(bank_bist_dout)
  );

  // ---------------------------------------------------------------
  // bookkeeping

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %08h, want %08h (at %0t)", what, got, want, $time);
    end
  endtask

  // SDRAM as the scheduler leaves it, and the value each word must reach
  logic [31:0] sdram [int];
  logic [31:0] expect_mem [int];

  function automatic logic [31:0] sdram_word(input int address);
    return sdram.exists(address) ? sdram[address] : 32'h0;
  endfunction

  function automatic logic [31:0] expect_word(input int address);
    return expect_mem.exists(address) ? expect_mem[address] : 32'h0;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] byte_en);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (byte_en[b]) begin
        result[8*b+:8] = data[8*b+:8];
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------
  // inbound FIFO

  in_msg_t inbound [$];
  int popped = 0;

  always @(negedge clk) begin
    in_valid <= (inbound.size() != 0);
    if (inbound.size() != 0) begin
      in_msg <= inbound[0];
    end
  end

  always @(posedge clk) begin
    if (rst_n && in_pop) begin
      if (!in_valid) begin
        errors++;
        $display("FAIL pop of an empty inbound FIFO");
      end else begin
        void'(inbound.pop_front());
        popped++;
      end
    end
  end

  task automatic post_word(input int address, input logic [31:0] data, input logic [3:0] byte_en, input logic last);
    in_msg_t msg;
    msg = '0;
    msg.kind = IN_MEM_WRITE;
    msg.addr = 22'(address);
    msg.byte_en = byte_en;
    msg.data = data;
    msg.last = last;
    inbound.push_back(msg);
    expect_mem[address] = merge_bytes(expect_word(address), data, byte_en);
  endtask

  // Post a burst of words from a word address, each word its address plus a tag.
  task automatic post_burst(input int address, input int words, input logic [31:0] tag);
    for (int i = 0; i < words; i++) begin
      post_word(address + i, tag + 32'(address + i), 4'hF, i == words - 1);
    end
  endtask

  // Post one word every four core cycles, as PCI delivers a burst, and note when each line's last word arrives.
  int cycle = 0;
  int line_ends [$];
  int inbound_peak = 0;

  always @(posedge clk) begin
    cycle++;
    if (inbound.size() > inbound_peak) begin
      inbound_peak = inbound.size();
    end
  end

  task automatic post_paced(input int address, input int words, input logic [31:0] tag);
    for (int i = 0; i < words; i++) begin
      @(negedge clk);
      post_word(address + i, tag + 32'(address + i), 4'hF, i == words - 1);
      if ((address + i) % 8 == 7 || i == words - 1) begin
        line_ends.push_back(cycle);
      end
      idle(3);
    end
  endtask

  task automatic send(input in_kind_t kind, input int address, input logic [31:0] data);
    in_msg_t msg;
    msg = '0;
    msg.kind = kind;
    msg.addr = 22'(address);
    msg.byte_en = 4'hF;
    msg.data = data;
    inbound.push_back(msg);
  endtask

  // ---------------------------------------------------------------
  // lines held by the read stream, two at most

  localparam int STREAM_LINES = 2;
  int stream_peak = 0;

  always @(posedge clk) begin
    if (rst_n && $countones(dut.stream_user) > stream_peak) begin
      stream_peak = $countones(dut.stream_user);
    end
    if (rst_n && $countones(dut.stream_user) > STREAM_LINES) begin
      errors++;
      $display("FAIL the read stream holds %0d lines (at %0t)", $countones(dut.stream_user), $time);
    end
  end

  // ---------------------------------------------------------------
  // read data sink

  rd_msg_t received [$];

  always @(posedge clk) begin
    if (rst_n && rd_push && rd_ready) begin
      received.push_back(rd_msg);
    end
  end

  // ---------------------------------------------------------------
  // data cache snoop model: lines listed in cache_dirty are dirty with the given words

  logic [31:0] cache_dirty [int][8];
  int snoops = 0;
  int releases = 0;
  int snoop_writes [$];
  int snoop_order [$];
  logic snoop_open = 1'b0;

  task automatic buffer_write(input logic [LINE_W-1:0] line, input int word, input logic [31:0] data, input logic merge);
    @(negedge clk);
    pb_valid = 1'b1;
    pb_line = line;
    pb_word = 3'(word);
    pb_data = data;
    pb_byte_en = 4'hF;
    pb_merge = merge;
    do begin
      @(posedge clk);
    end while (!pb_ready);
    #1;
    pb_valid = 1'b0;
    pb_merge = 1'b0;
  endtask

  initial begin
    forever begin
      int line;
      logic dirty;
      logic [LINE_W-1:0] buffer;
      logic write;
      @(posedge clk);
      if (rst_n && snoop_valid && !snoop_open) begin
        line = int'(snoop_line);
        buffer = snoop_buf_line;
        write = snoop_write;
        snoop_open = 1'b1;
        snoops++;
        snoop_order.push_back(line);
        snoop_writes.push_back(int'(write));
        repeat (2) @(negedge clk);
        snoop_ready = 1'b1;
        @(negedge clk);
        snoop_ready = 1'b0;
        dirty = cache_dirty.exists(line);
        if (dirty) begin
          for (int w = 0; w < 8; w++) begin
            buffer_write(buffer, w, cache_dirty[line][w], write);
          end
          cache_dirty.delete(line);
        end
        @(negedge clk);
        snoop_done = 1'b1;
        snoop_dirty = dirty;
        @(negedge clk);
        snoop_done = 1'b0;
        snoop_dirty = 1'b0;
        do begin
          @(posedge clk);
          if (snoop_valid) begin
            errors++;
            $display("FAIL snoop raised before the release of the last one");
          end
        end while (!snoop_release);
        releases++;
        snoop_open = 1'b0;
      end
    end
  end

  int release_pulses = 0;

  always @(posedge clk) begin
    if (rst_n && snoop_release) begin
      release_pulses++;
    end
  end

  // ---------------------------------------------------------------
  // scheduler and SDRAM pad model, in queue order

  sched_req_t queue [$];
  sched_req_t queued_log [$];
  int queued_at [$];
  logic sdram_run = 1'b1;
  int fetch_words = 0;
  logic [7:0] fetch_seen;
  logic [31:0] fetch_data [8];
  logic [3:0] fetch_byte_en [8];

  always @(posedge clk) begin
    if (rst_n && line_valid && line_ready) begin
      queue.push_back(line_req);
      queued_log.push_back(line_req);
      queued_at.push_back(cycle);
    end
    if (rst_n && sb_word_valid) begin
      if (fetch_seen[sb_word_index]) begin
        errors++;
        $display("FAIL fetch word %0d given twice", sb_word_index);
      end
      fetch_seen[sb_word_index] = 1'b1;
      fetch_data[sb_word_index] = sb_word_data;
      fetch_byte_en[sb_word_index] = sb_word_byte_en;
      fetch_words++;
    end
  end

  initial begin
    forever begin
      sched_req_t request;
      @(negedge clk);
      if (sdram_run && queue.size() != 0) begin
        request = queue.pop_front();
        if (request.to_cache) begin
          errors++;
          $display("FAIL cache request from the buffer manager");
        end else if (request.write) begin
          fetch_seen = '0;
          fetch_words = 0;
          sb_fetch_valid = 1'b1;
          sb_fetch_line = request.buf_line;
          do begin
            @(posedge clk);
          end while (!sb_fetch_ready);
          #1;
          sb_fetch_valid = 1'b0;
          while (fetch_words < 8) begin
            @(posedge clk);
          end
          #1;
          for (int w = 0; w < 8; w++) begin
            int address;
            address = 8 * int'(request.line) + w;
            sdram[address] = merge_bytes(sdram_word(address), fetch_data[w], fetch_byte_en[w]);
          end
        end else begin
          // fill in critical-half order, one word every four cycles
          for (int i = 0; i < 8; i++) begin
            int w;
            w = (i + 4) % 8;
            @(negedge clk);
            sb_fill_valid = 1'b1;
            sb_fill_line = request.buf_line;
            sb_fill_word = 3'(w);
            sb_fill_data = sdram_word(8 * int'(request.line) + w);
            do begin
              @(posedge clk);
            end while (!sb_fill_ready);
            #1;
            sb_fill_valid = 1'b0;
            repeat (2) @(negedge clk);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // crossbar model for register accesses and master completions

  int reg_writes = 0;
  logic [31:0] reg_last_data;
  int done_count = 0;
  logic [31:0] done_seen;

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && reg_valid && !reg_ready) begin
        repeat (2) @(negedge clk);
        reg_ready = 1'b1;
        @(posedge clk);
        #1;
        reg_ready = 1'b0;
        if (reg_write) begin
          reg_writes++;
          reg_last_data = reg_wdata;
        end else begin
          repeat (3) @(negedge clk);
          reg_rvalid = 1'b1;
          reg_rdata = 32'h5A48_0000 | 32'(reg_index);
          @(negedge clk);
          reg_rvalid = 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && done_valid) begin
      done_count++;
      done_seen = done_data;
    end
  end

  // ---------------------------------------------------------------
  // helpers

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The line kept for copy-backs counts as held by the engine while it waits.
  function automatic logic [BUF_LINES-1:0] held_lines();
    return dut.engine_user & ~(dut.reserve_valid ? (BUF_LINES'(1) << dut.reserve_line) : '0);
  endfunction

  // Wait until every message is taken, every line drained and every line free again.
  task automatic settle(input string what);
    int guard;
    guard = 0;
    while ((inbound.size() != 0 || queue.size() != 0 || snoop_open || line_valid || sb_fill_valid || sb_fetch_valid
            || held_lines() != '0 || dut.stream_user != '0 || dut.snoop_state != 0 || dut.stream_state != 0)
           && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    idle(10);
    check({what, ": every buffer line free"}, {31'h0, (held_lines() == '0) && (dut.stream_user == '0)}, 32'h1);
  endtask

  task automatic check_memory(input string what, input int first_word, input int words);
    int bad;
    bad = 0;
    for (int a = first_word; a < first_word + words; a++) begin
      if (sdram_word(a) !== expect_word(a)) begin
        if (bad < 4) begin
          $display("  word %06h: SDRAM %08h, expected %08h", a, sdram_word(a), expect_word(a));
        end
        bad++;
      end
    end
    check({what, ": SDRAM contents"}, bad, 0);
  endtask

  // Compare a finished stream with the expected words from a start word.
  task automatic check_stream(input string what, input int first_word, input int words);
    int bad;
    bad = 0;
    check({what, ": stream length"}, received.size(), words);
    for (int i = 0; i < received.size() && i < words; i++) begin
      if (received[i].data !== expect_word(first_word + i)) begin
        if (bad < 4) begin
          $display("  stream word %0d: %08h, expected %08h", i, received[i].data, expect_word(first_word + i));
        end
        bad++;
      end
      if (received[i].last !== (i == words - 1)) begin
        bad++;
        $display("  stream word %0d: last %0d", i, received[i].last);
      end
    end
    check({what, ": stream data"}, bad, 0);
  endtask

  task automatic wait_stream(input int words);
    int guard;
    guard = 0;
    while (!(received.size() != 0 && received[$].last) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (guard == 5000) begin
      $display("  stream stalled after %0d of %0d words", received.size(), words);
    end
  endtask

  // Take words of a Memory Read Multiple stream until the count is reached,
  // then release it, and check the words before the marked end.
  task automatic take_and_release(input string what, input int first_word, input int words);
    int guard;
    int bad;
    guard = 0;
    while (received.size() < words && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    send(IN_READ_RELEASE, 0, 32'h0);
    check({what, ": words before the release"}, {31'h0, received.size() >= words}, 32'h1);
    finish_released(what, first_word);
  endtask

  task automatic finish_released(input string what, input int first_word);
    int bad;
    wait_stream(1);
    check({what, ": released stream ends with last"}, {31'h0, received[$].last}, 32'h1);
    bad = 0;
    for (int i = 0; i + 1 < received.size(); i++) begin
      if (received[i].data !== expect_word(first_word + i) || received[i].last) begin
        if (bad < 4) begin
          $display("  stream word %0d: %08h last %0d, expected %08h", i, received[i].data, received[i].last,
                   expect_word(first_word + i));
        end
        bad++;
      end
    end
    check({what, ": stream data"}, bad, 0);
  endtask

  // The line that the stream sends now
  function automatic int stream_position();
    return int'(dut.stream_addr[dut.stream_line]);
  endfunction

  task automatic copy_back(input int line, input logic [31:0] tag, output logic [LINE_W-1:0] buffer);
    @(negedge clk);
    cb_alloc_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!cb_alloc_ready);
    buffer = cb_alloc_line;
    #1;
    cb_alloc_valid = 1'b0;
    for (int w = 0; w < 8; w++) begin
      buffer_write(buffer, w, tag + 32'(w), 1'b0);
      expect_mem[8 * line + w] = tag + 32'(w);
    end
    @(negedge clk);
    cb_queue_valid = 1'b1;
    cb_queue_addr = 19'(line);
    cb_queue_buf = buffer;
    do begin
      @(posedge clk);
    end while (!cb_queue_ready);
    #1;
    cb_queue_valid = 1'b0;
  endtask

  // Toggle the ready signals of the partners at random while stress is set.
  logic stress = 1'b0;

  always @(negedge clk) begin
    if (stress) begin
      line_ready <= ($urandom_range(0, 3) != 0);
      rd_ready <= ($urandom_range(0, 2) != 0);
    end
  end

  // Post random bursts, copy-backs and dirty lines, then read back a random region and compare.
  task automatic random_traffic(input int rounds);
    int region;
    int words;
    int start;
    int lines;
    int mark;
    logic [LINE_W-1:0] buffer;
    region = 8 * 19'h02000;
    for (int a = region; a < region + 8 * 64; a++) begin
      sdram[a] = 32'h0BAD_0000 + 32'(a);
      expect_mem[a] = sdram[a];
    end
    stress = 1'b1;
    for (int r = 0; r < rounds; r++) begin
      // a dirty line in the cache, newer than SDRAM
      if ($urandom_range(0, 3) == 0) begin
        int line;
        line = region / 8 + $urandom_range(0, 63);
        for (int w = 0; w < 8; w++) begin
          cache_dirty[line][w] = 32'hDD00_0000 + 32'(r << 8) + 32'(w);
          expect_mem[8 * line + w] = cache_dirty[line][w];
        end
      end
      for (int b = $urandom_range(1, 3); b > 0; b--) begin
        start = region + $urandom_range(0, 8 * 64 - 24);
        words = $urandom_range(1, 20);
        for (int i = 0; i < words; i++) begin
          post_word(start + i, $urandom(), 4'($urandom_range(0, 15)), i == words - 1);
        end
      end
      if ($urandom_range(0, 4) == 0) begin
        copy_back(region / 8 + 64 + $urandom_range(0, 7), 32'hCB00_0000 + 32'(r << 8), buffer);
      end
      // wait until the posted lines are queued, so that the read follows them
      while (inbound.size() != 0 || dut.posted_count != '0 || dut.cur_open) begin
        @(negedge clk);
      end
      start = region + $urandom_range(0, 8 * 56);
      lines = $urandom_range(0, 3);
      received.delete();
      if ($urandom_range(0, 5) == 0) begin
        send(IN_MEM_READ, start, 32'(lines & 1));
        idle($urandom_range(20, 200));
        send(IN_READ_RELEASE, 0, 32'h0);
        wait_stream(1);
        check($sformatf("random round %0d: released stream ends with last", r), {31'h0, received[$].last}, 32'h1);
      end else if (lines == 0) begin
        words = 8 - (start % 8);
        send(IN_MEM_READ, start, 32'h0);
        wait_stream(words);
        check_stream($sformatf("random round %0d", r), start, words);
      end else begin
        words = 8 * lines + $urandom_range(1, 8) - (start % 8);
        send(IN_MEM_READ, start, 32'h1);
        take_and_release($sformatf("random round %0d", r), start, words);
      end
    end
    stress = 1'b0;
    line_ready = 1'b1;
    rd_ready = 1'b1;
    settle("random traffic");
    // lines still dirty in the cache model hold the newest data, as a later copy-back would write it
    foreach (cache_dirty[line]) begin
      for (int w = 0; w < 8; w++) begin
        sdram[8 * line + w] = cache_dirty[line][w];
      end
    end
    cache_dirty.delete();
    check_memory("random traffic", region, 8 * 72);
  endtask

  initial begin
    #5_000_000;
    $display("FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------
  // tests

  initial begin
    int mark;
    int start;
    int slowest;
    logic [LINE_W-1:0] buffer;
    int line;

    idle(3);
    rst_n = 1'b1;

    $display("bufmgr_tb: whole line");
    post_burst(8 * 19'h00010, 8, 32'hA000_0000);
    settle("whole line");
    check_memory("whole line", 8 * 19'h00010, 8);
    check("one snoop", snoops, 1);
    check("snoop is a write", snoop_writes[0], 1);
    check("snoop line", snoop_order[0], 32'h10);
    check("one release", releases, 1);
    check("queued as a write", {31'h0, queued_log[0].write}, 32'h1);
    check("queued line", {13'h0, queued_log[0].line}, 32'h10);
    check("request for a buffer line", {31'h0, queued_log[0].to_cache}, 32'h0);

    $display("bufmgr_tb: partial lines");
    post_word(8 * 19'h00020 + 1, 32'h1111_2222, 4'b0110, 1'b0);
    post_word(8 * 19'h00020 + 2, 32'h3333_4444, 4'b1000, 1'b0);
    post_word(8 * 19'h00020 + 3, 32'h5555_6666, 4'b0000, 1'b1);
    sdram[8 * 19'h00020 + 1] = 32'hFFFF_FFFF;
    sdram[8 * 19'h00020 + 2] = 32'hEEEE_EEEE;
    expect_mem[8 * 19'h00020 + 1] = 32'hFF11_22FF;
    expect_mem[8 * 19'h00020 + 2] = 32'h33EE_EEEE;
    settle("partial line");
    check_memory("partial line", 8 * 19'h00020, 8);
    check("masks of a partial fetch", {24'h0, fetch_byte_en[1], fetch_byte_en[2]}, 32'h68);
    check("unwritten words masked", {16'h0, fetch_byte_en[0], fetch_byte_en[3], fetch_byte_en[4], fetch_byte_en[7]}, 32'h0);

    $display("bufmgr_tb: burst across lines");
    mark = snoops;
    post_burst(8 * 19'h00030 + 5, 19, 32'hB000_0000);
    settle("burst");
    check_memory("burst", 8 * 19'h00030, 32);
    check("three snoops", snoops - mark, 3);
    check("snoops in order", snoop_order[mark + 2] - snoop_order[mark], 2);

    // Snoops go one at a time, so a line must be snooped and queued within
    // the 32 cycles that PCI takes for the next one, or lines pile up.
    $display("bufmgr_tb: posted stream at the PCI rate");
    mark = queued_log.size();
    line_ends.delete();
    inbound_peak = 0;
    for (int b = 0; b < 3; b++) begin
      post_paced(8 * (19'h00700 + 8 * b), 64, 32'hB800_0000);
      idle(16);
    end
    settle("posted stream");
    check_memory("posted stream", 8 * 19'h00700, 192);
    check("posted stream lines queued", queued_log.size() - mark, 24);
    check("inbound FIFO keeps up", {31'h0, inbound_peak <= 2}, 32'h1);
    slowest = 0;
    for (int i = 0; i < line_ends.size() && mark + i < queued_at.size(); i++) begin
      if (queued_at[mark + i] - line_ends[i] > slowest) begin
        slowest = queued_at[mark + i] - line_ends[i];
      end
    end
    $display("bufmgr_tb: a line queued at most %0d cycles after its last word, inbound FIFO at most %0d words",
             slowest, inbound_peak);
    check("line queued within a line time", {31'h0, slowest < 32}, 32'h1);

    $display("bufmgr_tb: phases without bytes");
    mark = snoops;
    post_word(8 * 19'h00038 + 2, 32'h1234_0001, 4'hF, 1'b0);
    post_word(8 * 19'h00038 + 3, 32'h1234_0002, 4'hF, 1'b0);
    post_word(8 * 19'h00038 + 3, 32'h0, 4'h0, 1'b1);
    post_word(8 * 19'h0003A + 1, 32'h0, 4'h0, 1'b1);
    settle("phases without bytes");
    check_memory("phases without bytes", 8 * 19'h00038, 24);
    check("no line for a phase without bytes", snoops - mark, 1);

    $display("bufmgr_tb: dirty merge");
    line = 19'h00040;
    for (int w = 0; w < 8; w++) begin
      cache_dirty[line][w] = 32'hC0C0_0000 + 32'(w);
      expect_mem[8 * line + w] = 32'hC0C0_0000 + 32'(w);
    end
    post_word(8 * line + 2, 32'hAAAA_BBBB, 4'b0011, 1'b0);
    post_word(8 * line + 3, 32'hCCCC_DDDD, 4'b1111, 1'b1);
    settle("dirty merge");
    check_memory("dirty merge", 8 * line, 8);
    check("merged line fetched whole", {16'h0, fetch_byte_en[0], fetch_byte_en[2], fetch_byte_en[5], fetch_byte_en[7]}, 32'hFFFF);

    $display("bufmgr_tb: register write held behind posted lines");
    line_ready = 1'b0;
    mark = reg_writes;
    post_burst(8 * 19'h00050, 8, 32'hD000_0000);
    send(IN_REG_WRITE, 19'h01, 32'h0000_0001);
    send(IN_MASTER_DONE, 0, 32'h1234_5678);
    idle(100);
    check("register write waits", reg_writes - mark, 0);
    check("master completion waits", done_count, 0);
    line_ready = 1'b1;
    settle("register write");
    check("register write after the line", reg_writes - mark, 1);
    check("register write data", reg_last_data, 32'h1);
    check("master completion passed on", done_count, 1);
    check("master completion data", done_seen, 32'h1234_5678);
    check_memory("register write", 8 * 19'h00050, 8);

    $display("bufmgr_tb: register read");
    received.delete();
    send(IN_REG_READ, 19'h02, 32'h0);
    wait_stream(1);
    check("register read word", received.size(), 1);
    check("register read data", received[0].data, 32'h5A48_0002);
    check("register read last", {31'h0, received[0].last}, 32'h1);
    settle("register read");

    $display("bufmgr_tb: Memory Read Multiple streams line after line");
    for (int a = 8 * 19'h00100; a < 8 * 19'h00110; a++) begin
      sdram[a] = 32'hE000_0000 + 32'(a);
      expect_mem[a] = sdram[a];
    end
    received.delete();
    mark = snoops;
    stream_peak = 0;
    send(IN_MEM_READ, 8 * 19'h00100 + 3, 32'h1);
    take_and_release("prefetch", 8 * 19'h00100 + 3, 77);
    check("read snoop kind", snoop_writes[mark], 0);
    check("read snoops of the lines sent and those ahead", {31'h0, snoops - mark >= 10 && snoops - mark <= 10 + STREAM_LINES},
          32'h1);
    check("stream filled its lines ahead", stream_peak, STREAM_LINES);
    settle("prefetch");

    // Lines fetched ahead of a release in mid-line are freed without being sent
    $display("bufmgr_tb: release in mid-line with lines fetched ahead");
    received.delete();
    mark = snoops;
    start = queued_log.size();
    send(IN_MEM_READ, 8 * 19'h00100, 32'h1);
    while (received.size() < 12) begin
      @(negedge clk);
    end
    rd_ready = 1'b0;
    idle(300);
    check("lines ahead of the stream", {31'h0, $countones(dut.stream_user)}, STREAM_LINES);
    line = stream_position();
    send(IN_READ_RELEASE, 0, 32'h0);
    idle(20);
    rd_ready = 1'b1;
    finish_released("mid-line release", 8 * 19'h00100);
    check("released stream is short", {31'h0, received.size() < 8 * (line - 19'h00100 + 1)}, 32'h1);
    settle("mid-line release");
    check("lines ahead were fetched, and no more", snoops - mark, line - 19'h00100 + STREAM_LINES);
    check("lines ahead were queued", queued_log.size() - start, line - 19'h00100 + STREAM_LINES);

    $display("bufmgr_tb: prefetch stops at the end of the memory window");
    for (int a = 8 * 19'h7FFFE; a < 8 * 19'h80000; a++) begin
      sdram[a] = 32'hE700_0000 + 32'(a);
      expect_mem[a] = sdram[a];
    end
    received.delete();
    mark = snoops;
    send(IN_MEM_READ, 8 * 19'h7FFFE + 5, 32'h1);
    wait_stream(11);
    check_stream("window end", 8 * 19'h7FFFE + 5, 11);
    check("two read snoops at the window end", snoops - mark, 2);
    settle("window end");
    received.delete();
    mark = snoops;
    send(IN_MEM_READ, 8 * 19'h7FFFF + 7, 32'h1);
    wait_stream(1);
    check_stream("last word of the window", 8 * 19'h7FFFF + 7, 1);
    check("one read snoop for the last line", snoops - mark, 1);
    settle("last word of the window");

    $display("bufmgr_tb: delayed read of one line");
    received.delete();
    send(IN_MEM_READ, 8 * 19'h00102 + 6, 32'h0);
    wait_stream(2);
    check_stream("single line", 8 * 19'h00102 + 6, 2);
    settle("single line");

    $display("bufmgr_tb: read released early");
    received.delete();
    rd_ready = 1'b0;
    send(IN_MEM_READ, 8 * 19'h00100, 32'h1);
    idle(150);
    rd_ready = 1'b1;
    idle(8);
    send(IN_READ_RELEASE, 0, 32'h0);
    wait_stream(0);
    check("released stream ends with last", {31'h0, received[$].last}, 32'h1);
    check("released stream is short", {31'h0, received.size() < 32}, 32'h1);
    settle("release");

    $display("bufmgr_tb: read released before its snoops");
    received.delete();
    line_ready = 1'b0;
    mark = snoops;
    start = queued_log.size();
    post_burst(8 * 19'h00110, 8, 32'h1100_0000);
    send(IN_MEM_READ, 8 * 19'h00100, 32'h1);
    idle(60);
    send(IN_READ_RELEASE, 0, 32'h0);
    wait_stream(0);
    check("early release ends with one marked word", received.size(), 1);
    line_ready = 1'b1;
    settle("early release");
    check("lines released before their snoop are not snooped", snoops - mark, 1);
    check("and not queued", queued_log.size() - start, 1);
    check_memory("early release", 8 * 19'h00110, 8);

    $display("bufmgr_tb: read of a dirty line");
    line = 19'h00108;
    for (int w = 0; w < 8; w++) begin
      cache_dirty[line][w] = 32'hF00D_0000 + 32'(w);
      expect_mem[8 * line + w] = 32'hF00D_0000 + 32'(w);
    end
    received.delete();
    mark = queued_log.size();
    send(IN_MEM_READ, 8 * line, 32'h0);
    wait_stream(8);
    check_stream("dirty read", 8 * line, 8);
    settle("dirty read");
    check("dirty read queued as a copy-back", {31'h0, queued_log[mark].write}, 32'h1);
    check_memory("dirty read copy-back", 8 * line, 8);

    $display("bufmgr_tb: later posted write ends the stream");
    for (int a = 8 * 19'h00200; a < 8 * 19'h00204; a++) begin
      sdram[a] = 32'h7000_0000 + 32'(a);
      expect_mem[a] = sdram[a];
    end
    received.delete();
    rd_ready = 1'b0;
    send(IN_MEM_READ, 8 * 19'h00200, 32'h1);
    idle(200);
    post_burst(8 * 19'h00201, 8, 32'h7700_0000);
    idle(60);
    rd_ready = 1'b1;
    wait_stream(8);
    check_stream("cut stream", 8 * 19'h00200, 8);
    settle("cut stream");
    check_memory("cut stream", 8 * 19'h00200, 32);

    // The same rule past the fourth line, and a posted line beyond the
    // stream's reach, which the stream then reads fresh
    $display("bufmgr_tb: later posted write ends a long stream");
    for (int a = 8 * 19'h00210; a < 8 * 19'h00230; a++) begin
      sdram[a] = 32'h7100_0000 + 32'(a);
      expect_mem[a] = sdram[a];
    end
    received.delete();
    send(IN_MEM_READ, 8 * 19'h00210 + 2, 32'h1);
    while (received.size() < 40) begin
      @(negedge clk);
    end
    rd_ready = 1'b0;
    idle(300);
    line = stream_position();
    check("stream past its fourth line", {31'h0, line >= 19'h00215}, 32'h1);
    post_burst(8 * (line + STREAM_LINES - 1), 8, 32'h7A00_0000);
    idle(100);
    rd_ready = 1'b1;
    wait_stream(8 * (line + STREAM_LINES - 1) - (8 * 19'h00210 + 2));
    check_stream("long cut stream", 8 * 19'h00210 + 2, 8 * (line + STREAM_LINES - 1) - (8 * 19'h00210 + 2));
    settle("long cut stream");

    received.delete();
    send(IN_MEM_READ, 8 * 19'h00220, 32'h1);
    while (received.size() < 12) begin
      @(negedge clk);
    end
    rd_ready = 1'b0;
    idle(300);
    line = stream_position();
    post_burst(8 * (line + STREAM_LINES + 1), 8, 32'h7B00_0000);
    idle(100);
    rd_ready = 1'b1;
    take_and_release("posted line beyond the stream", 8 * 19'h00220, 8 * (line + STREAM_LINES + 2 - 19'h00220));
    settle("posted line beyond the stream");
    check_memory("posted line beyond the stream", 8 * 19'h00220, 64);

    $display("bufmgr_tb: copy-back line");
    copy_back(19'h00300, 32'hCB00_0000, buffer);
    settle("copy-back");
    check_memory("copy-back", 8 * 19'h00300, 8);

    $display("bufmgr_tb: buffer full, then a copy-back");
    sdram_run = 1'b0;
    mark = popped;
    for (int l = 0; l < 140; l++) begin
      post_burst(8 * (19'h01000 + l), 8, 32'h9000_0000);
    end
    idle(6000);
    start = popped;
    idle(200);
    check("popping stopped while full", popped - start, 0);
    check("inbound messages left", {31'h0, inbound.size() > 0}, 32'h1);
    check("lines in use", $countones(held_lines()), 127);
    check("line kept for copy-backs", {31'h0, dut.reserve_valid}, 32'h1);
    copy_back(19'h00310, 32'hCB10_0000, buffer);
    check("copy-back line granted", {31'h0, dut.engine_user[buffer]}, 32'h1);
    sdram_run = 1'b1;
    settle("buffer full");
    check_memory("buffer full", 8 * 19'h01000, 8 * 140);
    check_memory("copy-back when full", 8 * 19'h00310, 8);

    $display("bufmgr_tb: PCI reset drops reads and keeps writes");
    received.delete();
    rd_ready = 1'b0;
    send(IN_MEM_READ, 8 * 19'h00100, 32'h1);
    post_burst(8 * 19'h00400, 16, 32'h4400_0000);
    idle(60);
    pci_down = 1'b1;
    send(IN_MEM_READ, 8 * 19'h00101, 32'h0);
    send(IN_MASTER_DONE, 0, 32'h0);
    idle(30);
    rd_ready = 1'b1;
    idle(200);
    check("no read data while PCI is down", received.size(), 0);
    pci_down = 1'b0;
    settle("PCI reset");
    check_memory("PCI reset", 8 * 19'h00400, 16);
    check("no completion while PCI is down", done_count, 1);

    $display("bufmgr_tb: random traffic with back-pressure");
    random_traffic(60);

    $display("bufmgr_tb: memory test port");
    for (int b = 0; b < 4; b++) begin
      @(negedge clk);
      bist_cmd = '0;
      bist_cmd.select[6+b] = 1'b1;
      bist_cmd.men = 1'b1;
      bist_cmd.wen = 1'b1;
      bist_cmd.addr = 8'h5A;
      bist_cmd.din = 64'(32'hB157_0000 + b);
      @(negedge clk);
      bist_cmd.wen = 1'b0;
      bist_cmd.ren = 1'b1;
      @(negedge clk);
      bist_cmd = '0;
      idle(2);
      check($sformatf("memory test bank %0d", b), bank_bist_dout[b], 32'hB157_0000 + b);
    end

    $display("bufmgr_tb: reset in mid-traffic");
    post_burst(8 * 19'h00500, 24, 32'h5500_0000);
    idle(20);
    rst_n = 1'b0;
    inbound.delete();
    queue.delete();
    idle(2);
    check("no pop in reset", {31'h0, in_pop}, 32'h0);
    rst_n = 1'b1;
    // the first access right after reset
    for (int a = 8 * 19'h00600; a < 8 * 19'h00608; a++) begin
      expect_mem[a] = 32'h0;
      sdram.delete(a);
    end
    post_burst(8 * 19'h00600, 8, 32'h6600_0000);
    settle("after reset");
    check_memory("after reset", 8 * 19'h00600, 8);

    check("one release for each snoop", release_pulses, snoops);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS bufmgr_tb");
    end else begin
      $display("FAIL bufmgr_tb");
    end
    $finish;
  end

endmodule
