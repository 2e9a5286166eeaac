// Read coherence bench: PCI units, crossing and buffer manager

module read_coherence_tb;
  import zillah_pkg::*;

  logic core_clk = 1'b0;
  logic pci_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pci_rst_n = 1'b0;
  logic fifo_clear = 1'b1;

  always #3.333 core_clk = !core_clk;
  always #15 pci_clk = !pci_clk;

  // PCI bus
  wire [31:0] ad;
  wire [3:0] cbe_n;
  wire par;
  wire frame_n;
  wire irdy_n;
  wire trdy_n;
  wire devsel_n;
  wire stop_n;
  wire perr_n;
  logic [1:0] req_n;
  logic [1:0] gnt_n;
  logic [4:0] master0_drives;
  logic [4:0] master1_drives;

  // PCI side of the crossing
  logic pci_in_push;
  in_msg_t pci_in_msg;
  logic [4:0] pci_in_free;
  logic pci_rd_valid;
  rd_msg_t pci_rd_msg;
  logic pci_rd_pop;
  logic pci_pm_valid;
  pm_msg_t pci_pm_msg;
  logic pci_pm_pop;
  logic pci_evt_parity;
  logic pci_evt_discard;
  logic [7:0] scan_in;
  logic scan_en;
  logic bist_pin_start;
  logic [31:0] dut_ad_oe;
  logic dut_cbe_oe;
  logic dut_par_oe;
  logic dut_frame_oe;
  logic dut_irdy_oe;
  logic dut_target_oe;
  logic perr_window;

  // core side of the crossing
  logic in_valid;
  in_msg_t in_msg;
  logic in_pop;
  logic rd_push;
  rd_msg_t rd_msg;
  logic rd_ready;

  // buffer manager's other ports
  logic snoop_valid;
  logic [23:5] snoop_line;
  logic snoop_write;
  logic [LINE_W-1:0] snoop_buf_line;
  logic snoop_release;
  logic cb_alloc_ready;
  logic [LINE_W-1:0] cb_alloc_line;
  logic cb_queue_ready;
  logic pb_ready;
  logic line_valid;
  sched_req_t line_req;
  logic reg_valid;
  logic reg_write;
  logic [11:2] reg_index;
  logic [31:0] reg_wdata;
  logic [3:0] reg_byte_en;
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
  logic [3:0][31:0] bank_bist_dout;

  // attempt results of the master model
  localparam int DONE = 0;
  localparam int RETRY = 1;
  localparam int DISCONNECT = 2;

  int checks = 0;
  int failures = 0;

  pci_unit_bus u_bus (
    .clk(pci_clk),
    .logic_rst_n(pci_rst_n),
    .pad_rst_n(pci_rst_n),
    .test_mode(1'b0),
    .core_down(1'b0),
    .ad(ad),
    .cbe_n(cbe_n),
    .par(par),
    .frame_n(frame_n),
    .irdy_n(irdy_n),
    .trdy_n(trdy_n),
    .devsel_n(devsel_n),
    .stop_n(stop_n),
    .perr_n(perr_n),
    .req_n(req_n),
    .gnt_n(gnt_n),
    .in_push(pci_in_push),
    .in_msg(pci_in_msg),
    .in_free(pci_in_free),
    .rd_valid(pci_rd_valid),
    .rd_msg(pci_rd_msg),
    .rd_pop(pci_rd_pop),
    .pm_valid(pci_pm_valid),
    .pm_msg(pci_pm_msg),
    .pm_pop(pci_pm_pop),
    .evt_parity(pci_evt_parity),
    .evt_discard(pci_evt_discard),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .scan_out(8'h00),
    .bist_pin_start(bist_pin_start),
    .bist_done(1'b0),
    .bist_fail(1'b0),
    .ad_oe(dut_ad_oe),
    .cbe_oe(dut_cbe_oe),
    .par_oe(dut_par_oe),
    .frame_oe(dut_frame_oe),
    .irdy_oe(dut_irdy_oe),
    .target_oe(dut_target_oe),
    .perr_window(perr_window)
  );

  pci_cdc u_cdc (
    .core_clk(core_clk),
    .pci_clk(pci_clk),
    .core_fifo_clear(fifo_clear),
    .pci_fifo_clear(fifo_clear),
    .pci_stopping(1'b0),
    .core_down(1'b0),
    .pci_pushing(),
    .core_inbound_empty(),
    .pci_in_push(pci_in_push),
    .pci_in_msg(pci_in_msg),
    .pci_in_free(pci_in_free),
    .pci_rd_valid(pci_rd_valid),
    .pci_rd_msg(pci_rd_msg),
    .pci_rd_pop(pci_rd_pop),
    .pci_pm_valid(pci_pm_valid),
    .pci_pm_msg(pci_pm_msg),
    .pci_pm_pop(pci_pm_pop),
    .pci_evt_parity(pci_evt_parity),
    .pci_evt_discard(pci_evt_discard),
    .in_valid(in_valid),
    .in_msg(in_msg),
    .in_pop(in_pop),
    .rd_push(rd_push),
    .rd_msg(rd_msg),
    .rd_ready(rd_ready),
    .pm_push(1'b0),
    .pm_msg('0),
    .pm_ready(),
    .evt_parity(),
    .evt_discard()
  );

  // The data cache holds none of the lines, and answers each snoop at once
  bufmgr u_bufmgr (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .pci_down(1'b0),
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
    .snoop_ready(1'b1),
    .snoop_done(snoop_valid),
    .snoop_dirty(1'b0),
    .snoop_release(snoop_release),
    .cb_alloc_valid(1'b0),
    .cb_alloc_ready(cb_alloc_ready),
    .cb_alloc_line(cb_alloc_line),
    .cb_queue_valid(1'b0),
    .cb_queue_addr('0),
    .cb_queue_buf('0),
    .cb_queue_ready(cb_queue_ready),
    .pb_valid(1'b0),
    .pb_line('0),
    .pb_word(3'd0),
    .pb_data(32'h0),
    .pb_byte_en(4'h0),
    .pb_merge(1'b0),
    .pb_ready(pb_ready),
    .line_valid(line_valid),
    .line_req(line_req),
    .line_ready(1'b1),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_byte_en(reg_byte_en),
    .reg_ready(1'b1),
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
    .bist_cmd('0),
    .bank_bist_dout(bank_bist_dout)
  );

  pci_unit_master u_master0 (
    .clk(pci_clk),
    .ad(ad),
    .cbe_n(cbe_n),
    .par(par),
    .frame_n(frame_n),
    .irdy_n(irdy_n),
    .trdy_n(trdy_n),
    .devsel_n(devsel_n),
    .stop_n(stop_n),
    .perr_n(perr_n),
    .req_n(req_n[0]),
    .gnt_n(gnt_n[0]),
    .drives(master0_drives)
  );

  pci_unit_master u_master1 (
    .clk(pci_clk),
    .ad(ad),
    .cbe_n(cbe_n),
    .par(par),
    .frame_n(frame_n),
    .irdy_n(irdy_n),
    .trdy_n(trdy_n),
    .devsel_n(devsel_n),
    .stop_n(stop_n),
    .perr_n(perr_n),
    .req_n(req_n[1]),
    .gnt_n(gnt_n[1]),
    .drives(master1_drives)
  );

  // ---------------------------------------------------------------
  // scheduler and SDRAM, one line at a time in queue order, a read line
  // filled one word every four core cycles as at a row hit

  logic [31:0] sdram [int];
  sched_req_t queue [$];
  int fetch_words = 0;
  logic [31:0] fetch_data [8];
  logic [3:0] fetch_byte_en [8];
  int read_lines = 0;

  function automatic logic [31:0] sdram_word(int address);
    return sdram.exists(address) ? sdram[address] : 32'hb700_0000 | 32'(address);
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && line_valid) begin
      queue.push_back(line_req);
    end
    if (core_rst_n && sb_word_valid) begin
      fetch_data[sb_word_index] = sb_word_data;
      fetch_byte_en[sb_word_index] = sb_word_byte_en;
      fetch_words++;
    end
  end

  initial begin
    forever begin
      sched_req_t request;
      @(negedge core_clk);
      if (queue.size() != 0) begin
        request = queue.pop_front();
        if (request.write) begin
          fetch_words = 0;
          sb_fetch_valid = 1'b1;
          sb_fetch_line = request.buf_line;
          do begin
            @(posedge core_clk);
          end while (!sb_fetch_ready);
          #1;
          sb_fetch_valid = 1'b0;
          while (fetch_words < 8) begin
            @(posedge core_clk);
          end
          #1;
          for (int w = 0; w < 8; w++) begin
            int address;
            logic [31:0] word;
            address = 8 * int'(request.line) + w;
            word = sdram_word(address);
            for (int b = 0; b < 4; b++) begin
              if (fetch_byte_en[w][b]) begin
                word[8 * b +: 8] = fetch_data[w][8 * b +: 8];
              end
            end
            sdram[address] = word;
          end
        end else begin
          read_lines++;
          for (int w = 0; w < 8; w++) begin
            @(negedge core_clk);
            sb_fill_valid = 1'b1;
            sb_fill_line = request.buf_line;
            sb_fill_word = 3'(w);
            sb_fill_data = sdram_word(8 * int'(request.line) + w);
            do begin
              @(posedge core_clk);
            end while (!sb_fill_ready);
            #1;
            sb_fill_valid = 1'b0;
            repeat (2) @(negedge core_clk);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // register bus: every register is read and written whole, with byte
  // enables, when the access is accepted, and read data follows a clock later

  logic [31:0] registers [int];
  int register_reads = 0;

  function automatic logic [31:0] register_value(int index);
    return registers.exists(index) ? registers[index] : 32'h0;
  endfunction

  always @(posedge core_clk) begin
    reg_rvalid <= 1'b0;
    if (core_rst_n && reg_valid) begin
      if (reg_write) begin
        logic [31:0] value;
        value = register_value(int'(reg_index));
        for (int b = 0; b < 4; b++) begin
          if (reg_byte_en[b]) begin
            value[8 * b +: 8] = reg_wdata[8 * b +: 8];
          end
        end
        registers[int'(reg_index)] = value;
      end else begin
        reg_rdata <= register_value(int'(reg_index));
        reg_rvalid <= 1'b1;
        register_reads++;
      end
    end
  end

  // ---------------------------------------------------------------
  // checks

  // Count delayed reads discarded, which a cut is not
  int discards = 0;

  always @(posedge pci_clk) begin
    if (pci_rst_n && pci_evt_discard) begin
      discards++;
    end
  end

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // Read from a word address as a master does, taking up the burst at the
  // next address after each disconnect and repeating each retry
  task automatic stream_read(bit [31:0] address, int count, output bit [31:0] data[$], output int first_words,
                             output int first_result);
    bit [31:0] none[$];
    int tries = 0;
    bit first = 1;
    data.delete();
    first_words = 0;
    first_result = RETRY;
    while (data.size() < count && tries < 400) begin
      bit [31:0] part[$];
      int transferred;
      u_master0.attempt(address + 32'(4 * data.size()), 4'b1100, count - data.size(), none, 4'h0, transferred, part);
      foreach (part[k]) begin
        data.push_back(part[k]);
      end
      if (first && transferred != 0) begin
        first = 0;
        first_words = transferred;
        first_result = u_master0.last_result;
      end
      tries = u_master0.last_result == RETRY ? tries + 1 : 0;
      if (u_master0.last_result == DONE) begin
        break;
      end
      u_master0.idle(2);
    end
  endtask

  // Master 0's Memory Read Multiple is retried and fetched ahead. Master 1
  // then writes six words, which reach SDRAM, and master 0 repeats its
  // read 3 us later. The first burst must end before the written line,
  // and every word read must be SDRAM's.
  task automatic write_between(string what, bit [31:0] start, bit [31:0] written, int expected_words,
                               int expected_result);
    bit [31:0] none[$];
    bit [31:0] got[$];
    bit [31:0] words[$];
    int transferred;
    int first_words;
    int first_result;
    int bad = 0;
    int lines_before;
    int fetched;
    real wait_start;

    $display("read_coherence_tb: %s", what);
    lines_before = read_lines;
    u_master0.attempt(start, 4'b1100, 24, none, 4'h0, transferred, got);
    check(u_master0.last_result == RETRY, {what, ": first attempt retried"});
    #3us;
    fetched = read_lines - lines_before;
    check(fetched >= 3, $sformatf("%s: %0d lines fetched before the write", what, fetched));

    for (int i = 0; i < 6; i++) begin
      words.push_back(32'hfd00_0000 | 32'(written / 4 + i));
    end
    u_master1.write(written, words, 4'b0111, 4'h0, 20);
    wait_start = $realtime;
    while (sdram_word(written / 4 + 5) != words[5] && $realtime - wait_start < 5000.0) begin
      @(posedge core_clk);
    end
    check(sdram_word(written / 4 + 5) == words[5], {what, ": write reached SDRAM"});
    #3us;

    stream_read(start, 24, got, first_words, first_result);
    check(got.size() == 24, $sformatf("%s: %0d words read", what, got.size()));
    for (int i = 0; i < got.size(); i++) begin
      if (got[i] != sdram_word(start / 4 + i)) begin
        bad++;
        if (bad <= 3) begin
          $display("%t FAIL %s: read at %08h returned %08h, SDRAM holds %08h", $realtime, what, start + 4 * i,
                   got[i], sdram_word(start / 4 + i));
        end
      end
    end
    $display("read_coherence_tb: %0d lines fetched before the write, first burst of %0d words", fetched, first_words);
    check(bad == 0, $sformatf("%s: %0d words differ from SDRAM", what, bad));
    check(first_words == expected_words && first_result == expected_result,
          $sformatf("%s: first burst took %0d words and ended in %0d, expected %0d and %0d", what, first_words,
                    first_result, expected_words, expected_result));
    #2us;
  endtask

  // ---------------------------------------------------------------
  // reference of memory, entered as each PCI write phase completes

  logic [31:0] reference [int];

  function automatic logic [31:0] reference_word(int address);
    return reference.exists(address) ? reference[address] : sdram_word(address);
  endfunction

  // Log the messages and stream ends at the PCI side of the crossing
  typedef struct {
    realtime at;
    in_kind_t kind;
    int addr;
  } sent_t;

  sent_t sent_log[$];
  realtime last_pops[$];

  always @(posedge pci_clk) begin
    if (pci_rst_n && pci_in_push) begin
      sent_log.push_back('{$realtime, pci_in_msg.kind, int'(pci_in_msg.addr)});
    end
    if (pci_rst_n && pci_rd_pop && pci_rd_msg.last) begin
      last_pops.push_back($realtime);
    end
  end

  function automatic realtime first_sent(int from, in_kind_t kind, int addr, realtime after);
    for (int i = from; i < sent_log.size(); i++) begin
      if (sent_log[i].kind == kind && (addr < 0 || sent_log[i].addr == addr) && sent_log[i].at > after) begin
        return sent_log[i].at;
      end
    end
    return 0;
  endfunction

  function automatic realtime last_sent_before(int from, in_kind_t kind, realtime limit);
    realtime at = 0;
    for (int i = from; i < sent_log.size(); i++) begin
      if (sent_log[i].kind == kind && sent_log[i].at < limit) begin
        at = sent_log[i].at;
      end
    end
    return at;
  endfunction

  function automatic realtime first_last_pop(realtime after);
    foreach (last_pops[i]) begin
      if (last_pops[i] > after) begin
        return last_pops[i];
      end
    end
    return 0;
  endfunction

  // One attempt of either master
  task automatic bus_attempt(int master, bit [31:0] address, bit [3:0] command, int phases, bit [31:0] write_data[$],
                             bit [3:0] enables, output int transferred, output bit [31:0] read_data[$],
                             output int result);
    if (master == 0) begin
      u_master0.attempt(address, command, phases, write_data, enables, transferred, read_data);
      result = u_master0.last_result;
    end else begin
      u_master1.attempt(address, command, phases, write_data, enables, transferred, read_data);
      result = u_master1.last_result;
    end
  endtask

  // Write a burst, resumed after each disconnect, and enter every phase
  // into the reference when its attempt ends
  task automatic reference_write(string what, int master, bit [31:0] address, bit [31:0] words[$],
                                 bit [3:0] enables);
    int written = 0;
    int tries = 0;
    while (written < words.size() && tries < 100) begin
      bit [31:0] rest[$];
      bit [31:0] unused[$];
      int transferred;
      int result;
      rest = words[written:$];
      bus_attempt(master, address + 32'(4 * written), 4'b0111, rest.size(), rest, enables, transferred, unused,
                  result);
      for (int i = 0; i < transferred; i++) begin
        int word_address;
        logic [31:0] value;
        word_address = int'(address / 4) + written + i;
        value = reference_word(word_address);
        for (int b = 0; b < 4; b++) begin
          if (!enables[b]) begin
            value[8 * b +: 8] = rest[i][8 * b +: 8];
          end
        end
        reference[word_address] = value;
      end
      written += transferred;
      tries++;
      @(posedge pci_clk);
    end
    check(written == words.size(), $sformatf("%s: %0d of %0d words written", what, written, words.size()));
  endtask

  // Words taken by each master's earlier attempts of its current read
  int read_taken [2] = '{0, 0};

  // Read as a master does, resuming after each disconnect and repeating
  // each retry. Every word is compared with the reference as soon as its
  // attempt ends, before another master can write.
  task automatic reference_read(string what, int master, bit [31:0] address, bit [3:0] command, int count,
                                output int bad);
    bit [31:0] none[$];
    int taken = 0;
    int tries = 0;
    bad = 0;
    while (taken < count && tries < 400) begin
      bit [31:0] part[$];
      int transferred;
      int result;
      read_taken[master] = taken;
      bus_attempt(master, address + 32'(4 * taken), command, count - taken, none, 4'h0, transferred, part, result);
      foreach (part[k]) begin
        int word_address;
        word_address = int'(address / 4) + taken + k;
        if (part[k] != reference_word(word_address)) begin
          bad++;
          if (bad <= 3) begin
            $display("%t FAIL %s: read at %08h returned %08h, expected %08h", $realtime, what, 4 * word_address,
                     part[k], reference_word(word_address));
          end
        end
      end
      taken += transferred;
      tries = result == RETRY ? tries + 1 : 0;
      if (result == DONE) begin
        break;
      end
      repeat (2) @(posedge pci_clk);
    end
    check(taken == count, $sformatf("%s: %0d of %0d words read", what, taken, count));
  endtask

  // Master 0's Memory Read Multiple of 64 words ends with lines fetched
  // ahead. Master 1's read, retried right after it, is taken as the next
  // delayed read while the old stream still drains, and master 0's write to
  // its start line ends it there. Master 1's later repeat must return the
  // written data.
  task automatic read_ended_in_drain(string what, bit [31:0] first, bit [31:0] second, logic [31:0] old_word,
                                     logic [31:0] new_word);
    bit [31:0] none[$];
    bit [31:0] got[$];
    bit [31:0] words[$];
    int transferred;
    int result;
    int bad;
    int mark;
    realtime released;
    realtime requested;
    realtime voided;
    realtime drained;

    $display("read_coherence_tb: %s", what);
    sdram[second / 4] = old_word;
    for (int i = 0; i < 64; i++) begin
      words.push_back(i == 0 ? new_word : 32'h5e00_0000 | 32'(second / 4 + i));
    end

    // request the first read and let the bridge fetch ahead
    bus_attempt(0, first, 4'b1100, 64, none, 4'h0, transferred, got, result);
    check(result == RETRY, {what, ": first read retried"});
    #2us;

    mark = sent_log.size();
    fork
      begin
        reference_read({what, ", master 0"}, 0, first, 4'b1100, 64, bad);
        check(bad == 0, $sformatf("%s: master 0 read %0d words that differ", what, bad));
        reference_write(what, 0, second, words, 4'h0);
      end
      begin
        do begin
          @(posedge pci_clk);
        end while (u_master0.done_edges.size() < 48);
        bus_attempt(1, second, 4'b1100, 64, none, 4'h0, transferred, got, result);
        check(result == RETRY, {what, ": second read retried"});
      end
    join

    // the order of events that ends the new read while the old stream drains
    requested = first_sent(mark, IN_MEM_READ, int'(second / 4), 0);
    released = last_sent_before(mark, IN_READ_RELEASE, requested);
    voided = first_sent(mark, IN_MEM_WRITE, int'(second / 4), requested);
    drained = first_last_pop(released);
    $display("read_coherence_tb: release %0t, second read %0t, write %0t, old stream's last %0t", released, requested,
             voided, drained);
    check(released != 0 && requested != 0 && voided != 0 && voided < drained,
          {what, ": write taken before the old stream's last word"});

    // repeat once the write has reached SDRAM
    while (sdram_word(second / 4) != new_word) begin
      @(posedge core_clk);
    end
    #1us;
    reference_read({what, ", master 1"}, 1, second, 4'b1100, 64, bad);
    check(bad == 0, $sformatf("%s: master 1 read %0d words that differ", what, bad));
    #2us;
  endtask

  // The same traffic with random lengths, offsets, commands and delays,
  // one seed a round. Master 1's read is taken while master 0's stream may
  // still drain, and master 0 writes its start line, a later line or the
  // line before. Returns the number of rounds whose read was ended by the
  // write while the old stream drained.
  task automatic random_rounds(int rounds, output int in_drain);
    bit [31:0] none[$];
    in_drain = 0;
    for (int seed = 1; seed <= rounds; seed++) begin
      bit [31:0] base;
      bit [31:0] first;
      bit [31:0] second;
      bit [31:0] written;
      bit [31:0] words[$];
      bit [31:0] got[$];
      bit [3:0] command;
      bit [3:0] enables;
      int length;
      int ahead;
      int gap;
      int shift;
      int count;
      int transferred;
      int result;
      int bad;
      int mark;
      string what;
      realtime released;
      realtime requested;
      realtime voided;
      realtime drained;

      void'($urandom(seed));
      base = 32'h0060_0000 + 32'(seed * 32'h800);
      length = $urandom_range(64, 6);
      first = base + 32'(4 * $urandom_range(7, 0));
      second = ((first + 32'(4 * length)) & ~32'h1f) + 32'(32 * $urandom_range(2, 0)) + 32'(4 * $urandom_range(7, 0));
      case ($urandom_range(3, 0))
        0: command = 4'b0110;
        1: command = 4'b1110;
        default: command = 4'b1100;
      endcase
      shift = $urandom_range(5, 0);
      written = (second & ~32'h1f) + 32'(4 * $urandom_range(7, 0));
      if (shift == 4) begin
        written += 32'h20;
      end else if (shift == 5) begin
        written -= 32'h20;
      end
      enables = $urandom_range(3, 0) == 0 ? 4'($urandom_range(14, 1)) : 4'h0;
      for (int i = $urandom_range(16, 1); i > 0; i--) begin
        words.push_back($urandom);
      end
      ahead = $urandom_range(8, 2);
      gap = $urandom_range(1, 0);
      what = $sformatf("seed %0d", seed);
      $display("read_coherence_tb: %s, %0d words from %08h, command %b at %08h, %0d words written at %08h", what,
               length, first, command, second, words.size(), written);

      bus_attempt(0, first, 4'b1100, length, none, 4'h0, transferred, got, result);
      #($urandom_range(2000, 300) * 1ns);
      mark = sent_log.size();
      fork
        begin
          reference_read({what, ", master 0"}, 0, first, 4'b1100, length, bad);
          check(bad == 0, $sformatf("%s: master 0 read %0d words that differ", what, bad));
          repeat (gap) @(posedge pci_clk);
          reference_write(what, 0, written, words, enables);
        end
        begin
          do begin
            @(posedge pci_clk);
          end while (read_taken[0] + u_master0.done_edges.size() < (length > ahead ? length - ahead : 1));
          bus_attempt(1, second, command, 8, none, 4'h0, transferred, got, result);
        end
      join

      requested = first_sent(mark, IN_MEM_READ, int'(second / 4), 0);
      released = last_sent_before(mark, IN_READ_RELEASE, requested);
      voided = first_sent(mark, IN_MEM_WRITE, int'(written / 4), requested);
      drained = first_last_pop(released);
      if (released != 0 && requested != 0 && voided != 0 && voided < drained && written[31:5] == second[31:5]) begin
        in_drain++;
        $display("read_coherence_tb: %s ended the new read while the old stream drained", what);
      end

      #($urandom_range(2000, 0) * 1ns);
      count = command == 4'b1100 ? $urandom_range(24, 4) : 8 - int'(second[4:2]);
      reference_read({what, ", master 1"}, 1, second, command, count, bad);
      check(bad == 0, $sformatf("%s: master 1 read %0d words that differ", what, bad));
    end
    #2us;
  endtask

  // Master 0's register read is retried and waits as a delayed read.
  // Master 1 then writes a register, and master 0 repeats. The repeat must
  // return the value the register holds after the write.
  task automatic register_write_between(string what, int read_index, int written_index, logic [31:0] held,
                                        logic [31:0] data, bit [3:0] enables);
    bit [31:0] none[$];
    bit [31:0] got[$];
    bit [31:0] words[$];
    int transferred;
    int result;
    int tries = 0;
    int reads_before;
    logic [31:0] expected;

    $display("read_coherence_tb: %s", what);
    registers[read_index] = held;
    reads_before = register_reads;
    bus_attempt(0, 32'h0100_0000 + 32'(4 * read_index), 4'b0110, 1, none, 4'h0, transferred, got, result);
    check(result == RETRY, {what, ": first read retried"});
    #300ns;
    check(register_reads == reads_before + 1, {what, ": register read before the write"});

    words.push_back(data);
    u_master1.write(32'h0100_0000 + 32'(4 * written_index), words, 4'b0111, enables, 4);
    check(u_master1.last_result == DISCONNECT, {what, ": write taken"});
    #200ns;

    expected = register_value(read_index);
    do begin
      bus_attempt(0, 32'h0100_0000 + 32'(4 * read_index), 4'b0110, 1, none, 4'h0, transferred, got, result);
      tries++;
      if (transferred == 0) begin
        repeat (2) @(posedge pci_clk);
      end
    end while (transferred == 0 && tries < 100);
    check(transferred == 1 && got[0] == expected,
          $sformatf("%s: repeat returned %08h in %0d words, register holds %08h", what, got.size() != 0 ? got[0] : 0,
                    transferred, expected));
    #2us;
  endtask

  initial begin
    #(1ms);
    $display("FAIL read_coherence_tb: watchdog");
    $finish;
  end

  initial begin
    repeat (4) @(posedge pci_clk);
    @(negedge pci_clk) fifo_clear = 1'b0;
    repeat (2) @(posedge pci_clk);
    @(negedge pci_clk);
    core_rst_n = 1'b1;
    pci_rst_n = 1'b1;
    repeat (4) @(posedge pci_clk);

    // A write to the first line ends the delayed read, whose repeat is
    // retried and fetched again
    write_between("write to the first line", 32'h0070_0000, 32'h0070_0000, 24, DONE);

    // The second line, fetched and partly in the crossing FIFO
    write_between("write to the second line", 32'h0070_1000, 32'h0070_1020, 8, DISCONNECT);

    // The second line of a read from word 7, every word of it passed on
    write_between("write to a line already passed on", 32'h0070_201c, 32'h0070_2020, 1, DISCONNECT);

    // A line still in the buffer
    write_between("write to the third line", 32'h0070_3000, 32'h0070_3040, 16, DISCONNECT);

    // A line below the read is no cut
    write_between("write below the read", 32'h0070_4020, 32'h0070_4000, 24, DONE);

    // A register write between a register read and its repeat
    register_write_between("write to the register being read", 5, 5, 32'h4102_f3a5, 32'h61fc_9157, 4'b1100);
    check(register_value(5) == 32'h4102_9157, $sformatf("SCRATCH holds %08h", register_value(5)));
    register_write_between("write to another register", 5, 3, 32'h4102_f3a5, 32'h1234_5678, 4'b0000);
    check(register_value(3) == 32'h1234_5678, $sformatf("CFG_ADDR holds %08h", register_value(3)));

    // A delayed read ended by a write while the stream before it drains
    read_ended_in_drain("write to a read taken behind a draining stream", 32'h0050_9000, 32'h0050_9100,
                        32'h3cd1_eea2, 32'h2955_2150);

    // The same order with random traffic, round after round
    begin
      int in_drain;
      random_rounds(24, in_drain);
      $display("read_coherence_tb: %0d rounds ended the new read while the old stream drained", in_drain);
      check(in_drain >= 3, $sformatf("only %0d rounds ended the new read while the old stream drained", in_drain));
    end

    check(u_master0.errors == 0 && u_master1.errors == 0,
          $sformatf("master protocol errors: %0d and %0d", u_master0.errors, u_master1.errors));
    check(u_bus.errors == 0, $sformatf("inbound port errors: %0d", u_bus.errors));
    check(discards == 0, $sformatf("%0d discard events", discards));

    if (failures == 0) begin
      $display("PASS read_coherence_tb: %0d checks", checks);
    end else begin
      $display("FAIL read_coherence_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
