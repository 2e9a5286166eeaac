// PCI target unit bench

module pci_target_tb
  import zillah_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_down = 1'b0;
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
  logic in_push;
  in_msg_t in_msg;
  logic [4:0] in_free;
  logic rd_valid;
  rd_msg_t rd_msg;
  logic rd_pop;
  logic pm_valid;
  pm_msg_t pm_msg;
  logic pm_pop;
  logic evt_parity;
  logic evt_discard;
  logic [7:0] scan_in;
  logic scan_en;
  logic bist_pin_start;
  logic [31:0] dut_ad_oe;
  logic dut_cbe_oe;
  logic dut_par_oe;
  logic dut_frame_oe;
  logic dut_irdy_oe;
  logic dut_target_oe;
  logic [4:0] master_drives;

  // attempt results of the master model
  localparam int DONE = 0;
  localparam int RETRY = 1;
  localparam int DISCONNECT = 2;
  localparam int MASTER_ABORT = 3;

  int checks = 0;
  int failures = 0;
  int parity_events = 0;
  int discard_events = 0;

  always #15 clk = !clk;

  pci_unit_bus #(.DISCARD_BITS(7)) u_bus (
    .clk(clk),
    .logic_rst_n(rst_n),
    .pad_rst_n(rst_n),
    .test_mode(1'b0),
    .core_down(core_down),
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
    .in_push(in_push),
    .in_msg(in_msg),
    .in_free(in_free),
    .rd_valid(rd_valid),
    .rd_msg(rd_msg),
    .rd_pop(rd_pop),
    .pm_valid(pm_valid),
    .pm_msg(pm_msg),
    .pm_pop(pm_pop),
    .evt_parity(evt_parity),
    .evt_discard(evt_discard),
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
    .target_oe(dut_target_oe)
  );

  pci_unit_core u_core (
    .clk(clk),
    .in_push(in_push),
    .in_msg(in_msg),
    .in_free(in_free),
    .rd_valid(rd_valid),
    .rd_msg(rd_msg),
    .rd_pop(rd_pop),
    .pm_valid(pm_valid),
    .pm_msg(pm_msg),
    .pm_pop(pm_pop),
    .core_down(core_down)
  );

  pci_unit_master u_master (
    .clk(clk),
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
    .drives(master_drives)
  );

  assign req_n[1] = 1'b1;

  // Follow each requested stream until the target pops its word marked
  // last, in request order, and count the reads pushed or released while
  // an earlier released stream still drains
  bit stream_released[$];
  int requests_draining = 0;
  int ends_draining = 0;

  function automatic int streams_draining();
    int count = 0;
    foreach (stream_released[i]) begin
      count += int'(stream_released[i]);
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || core_down) begin
      stream_released.delete();
    end else begin
      if (in_push && in_msg.kind inside {IN_MEM_READ, IN_REG_READ}) begin
        if (streams_draining() != 0) begin
          requests_draining++;
        end
        stream_released.push_back(1'b0);
      end
      if (in_push && in_msg.kind == IN_READ_RELEASE && stream_released.size() != 0) begin
        if (streams_draining() != 0) begin
          ends_draining++;
        end
        stream_released[$] = 1'b1;
      end
      if (rd_pop && rd_valid && rd_msg.last && stream_released.size() != 0) begin
        void'(stream_released.pop_front());
      end
    end
  end

  // Count status pulses
  always @(posedge clk) begin
    if (evt_parity && rst_n) begin
      parity_events++;
    end
    if (evt_discard && rst_n) begin
      discard_events++;
    end
  end

  // DEVSEL#, TRDY# and STOP# are sustained tri-state lines, driven high for
  // one clock after the target's last phase and then released
  logic target_high_q = 1'b0;
  int target_releases = 0;

  always @(posedge clk) begin
    target_high_q <= rst_n && dut_target_oe && devsel_n && trdy_n && stop_n;
    if (target_high_q && !dut_target_oe) begin
      target_releases++;
    end
    if (rst_n && target_high_q && dut_target_oe && devsel_n && trdy_n && stop_n) begin
      failures++;
      $display("%t ERROR target drives DEVSEL#, TRDY# and STOP# high for a second clock", $realtime);
    end
  end

  // Two drivers on one line in the middle of a clock
  always @(negedge clk) begin
    if (|({dut_irdy_oe, dut_frame_oe, dut_par_oe, dut_cbe_oe, |dut_ad_oe} & master_drives)) begin
      failures++;
      $display("%t ERROR bridge and master drive one line: %b %b", $realtime,
               {dut_irdy_oe, dut_frame_oe, dut_par_oe, dut_cbe_oe, |dut_ad_oe}, master_drives);
    end
  end

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  function automatic int count_kind(in_kind_t kind, int from);
    int n = 0;
    for (int i = from; i < u_core.received.size(); i++) begin
      if (u_core.received[i].kind == kind) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int count_data(int from);
    int n = 0;
    for (int i = from; i < u_core.received.size(); i++) begin
      if (u_core.received[i].kind == IN_MEM_WRITE && u_core.received[i].byte_en != 4'h0) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic settle();
    u_master.idle(20);
  endtask

  // Let the core model run until the old stream's release is taken, then
  // hold its FIFO again from the next stream's start
  task automatic pass_old_release();
    int streams;
    streams = u_core.streams;
    u_core.drain = 1;
    do begin
      @(negedge clk);
    end while (u_core.streams == streams);
    u_core.drain = 0;
    u_master.idle(16);
    u_core.drain = 1;
    settle();
  endtask

  // Watchdog
  initial begin
    #(2ms);
    $display("FAIL pci_target_tb: watchdog");
    $finish;
  end

  initial begin
    bit [31:0] data[$];
    bit [31:0] got[$];
    bit [31:0] expect_words[$];
    bit [31:0] none[$];
    int mark;
    int transferred;
    int lasts;
    int parity_before;

    #100 rst_n = 1'b1;
    u_master.idle(4);

    // Burst into a stalled FIFO: disconnect, then resume
    $display("pci_target_tb: posted burst with a full FIFO");
    mark = u_core.received.size();
    u_core.drain = 0;
    data.delete();
    for (int i = 0; i < 24; i++) begin
      data.push_back(32'h1000_0000 + 32'(i * 3));
    end
    fork
      u_master.write(32'h0000_0100, data, 4'b0111, 4'h0, 200);
      begin
        u_master.idle(40);
        u_core.drain = 1;
      end
    join
    settle();
    check(u_master.disconnects + u_master.retries > 0, "no disconnect on a full FIFO");
    check(count_data(mark) == 24, "one message per data phase");
    for (int i = mark + 1; i < u_core.received.size(); i++) begin
      if (u_core.received[i].kind == IN_MEM_WRITE && u_core.received[i].byte_en == 4'h0) begin
        check(u_core.received[i].last && u_core.received[i].addr == u_core.received[i - 1].addr
              && !u_core.received[i - 1].last, "closing message follows the last word");
      end
    end
    for (int i = 0; i < 24; i++) begin
      check(u_core.memory[22'(32'h40 + i)] == data[i], $sformatf("posted word %0d", i));
    end
    lasts = 0;
    for (int i = mark; i < u_core.received.size(); i++) begin
      lasts += int'(u_core.received[i].last);
    end
    check(u_core.received[$].last, "last on the final phase");
    check(lasts >= 1 && lasts <= u_master.disconnects + 1, $sformatf("%0d last flags for %0d disconnects", lasts, u_master.disconnects));
    for (int i = mark; i + 1 < u_core.received.size(); i++) begin
      in_msg_t now;
      in_msg_t next;
      now = u_core.received[i];
      next = u_core.received[i + 1];
      if (!now.last && now.addr[4:2] != 3'd7) begin
        check(next.addr == now.addr + 22'd1 || next.addr == now.addr && next.byte_en == 4'h0,
              $sformatf("open end at %h without a closing message", now.addr));
      end
    end
    check(u_master.devsel_clocks == 3, $sformatf("DEVSEL# after %0d clocks, slow is 3", u_master.devsel_clocks));

    // A disconnect in mid-line is closed by a message with no byte enabled
    $display("pci_target_tb: closing message after a mid-line disconnect");
    mark = u_core.received.size();
    u_core.drain = 0;
    data.delete();
    for (int i = 0; i < 12; i++) begin
      data.push_back(32'h6000_0000 + 32'(i));
    end
    fork
      u_master.write(32'h0000_1004, data, 4'b0111, 4'h0, 200);
      begin
        u_master.idle(30);
        u_core.drain = 1;
      end
    join
    settle();
    check(count_data(mark) == 12, "twelve data messages");
    check(u_core.received.size() - mark > 12, "a closing message was sent");
    for (int i = mark; i < u_core.received.size(); i++) begin
      if (u_core.received[i].byte_en == 4'h0) begin
        check(u_core.received[i].last && u_core.received[i].addr == u_core.received[i - 1].addr,
              "closing message at the last word");
      end
    end
    for (int i = 0; i < 12; i++) begin
      check(u_core.memory[22'(32'h401 + i)] == data[i], $sformatf("mid-line word %0d", i));
    end

    // Sustained burst with the FIFO draining
    $display("pci_target_tb: 64-phase burst");
    mark = u_core.received.size();
    data.delete();
    for (int i = 0; i < 64; i++) begin
      data.push_back($urandom);
    end
    begin
      int disconnects_before;
      longint start_edge;
      disconnects_before = u_master.disconnects;
      start_edge = u_master.edge_number;
      u_master.write(32'h0000_2000, data, 4'b1111, 4'h0, 50);
      $display("pci_target_tb: 64 phases in %0d clocks, %0d disconnects",
               u_master.edge_number - start_edge, u_master.disconnects - disconnects_before);
      check(u_master.disconnects == disconnects_before, "64 phases without a disconnect");
    end
    settle();
    check(count_data(mark) == 64, "64 messages");
    for (int i = 0; i < 64; i++) begin
      check(u_core.memory[22'(32'h800 + i)] == data[i], $sformatf("burst word %0d", i));
    end

    // Fast back-to-back: the same master follows the last data phase of a
    // write with a new address phase and no idle clock. Each transaction
    // is claimed with slow DEVSEL#.
    $display("pci_target_tb: fast back-to-back transactions");
    begin
      bit [31:0] second[$];
      longint first_end;
      int first_result;
      int first_transferred;
      data.delete();
      for (int i = 0; i < 8; i++) begin
        data.push_back(32'hfb00_0000 + 32'(i));
        second.push_back(32'hfb10_0000 + 32'(i));
      end
      u_master.back_to_back = 1;
      u_master.attempt(32'h00b0_1c04, 4'b0111, 8, data, 4'h0, transferred, got);
      first_end = u_master.done_edges[$];
      first_result = u_master.last_result;
      first_transferred = transferred;
      u_master.back_to_back = 0;
      u_master.devsel_clocks = 0;
      u_master.attempt(32'h00b0_1c24, 4'b0111, 8, second, 4'h0, transferred, got);
      check(first_result == DONE && first_transferred == 8, $sformatf("first write: %0d phases", first_transferred));
      check(u_master.address_edge == first_end + 1,
            $sformatf("second address %0d clocks after the last data phase", u_master.address_edge - first_end));
      check(u_master.last_result == DONE && transferred == 8,
            $sformatf("write after no idle clock ended in %0d after %0d phases", u_master.last_result, transferred));
      check(u_master.devsel_clocks == 3, $sformatf("its DEVSEL# after %0d clocks, slow is 3", u_master.devsel_clocks));
      settle();
      for (int i = 0; i < 8; i++) begin
        check(u_core.memory[22'(32'h2c_0701 + i)] == data[i], $sformatf("first write word %0d", i));
        check(u_core.memory[22'(32'h2c_0709 + i)] == second[i], $sformatf("second write word %0d", i));
      end

      // a read after a write, retried as a new delayed read
      mark = u_core.received.size();
      u_master.back_to_back = 1;
      u_master.attempt(32'h00b0_1c44, 4'b0111, 2, data, 4'h0, transferred, got);
      first_end = u_master.done_edges[$];
      u_master.back_to_back = 0;
      u_master.devsel_clocks = 0;
      u_master.attempt(32'h00b0_1c04, 4'b0110, 4, none, 4'h0, transferred, got);
      check(u_master.address_edge == first_end + 1 && u_master.last_result == RETRY && u_master.devsel_clocks == 3,
            $sformatf("read after no idle clock ended in %0d, DEVSEL# after %0d clocks", u_master.last_result,
                      u_master.devsel_clocks));
      u_master.read(32'h00b0_1c04, 4'b0110, 4, got, 100);
      check(count_kind(IN_MEM_READ, mark) == 1 && got.size() == 4 && got[0] == data[0] && got[3] == data[3],
            $sformatf("the read completes after its retry: %0d words", got.size()));
      settle();
    end

    // Register write: one phase, then disconnect
    $display("pci_target_tb: register writes");
    mark = u_core.received.size();
    begin
      int disconnects_before;
      disconnects_before = u_master.disconnects;
      data.delete();
      data.push_back(32'hcafe_0014);
      data.push_back(32'hcafe_0018);
      u_master.write(32'h0100_0014, data, 4'b0111, 4'h0, 10);
      settle();
      check(u_master.disconnects == disconnects_before + 2, "register write disconnects after each phase");
    end
    check(count_kind(IN_REG_WRITE, mark) == 2, "two register messages");
    check(u_core.registers[10'h005] == 32'hcafe_0014 && u_core.registers[10'h006] == 32'hcafe_0018, "register values");
    check(u_core.received[mark].addr[11:2] == 10'h005 && u_core.received[mark].byte_en == 4'hf, "register address and byte enables");
    check(u_core.received[mark].last && u_core.received[mark + 1].last, "each register write is a whole transaction");

    // Delayed read: retry, then burst
    $display("pci_target_tb: delayed read");
    mark = u_core.received.size();
    u_core.read_delay = 30;
    u_master.read(32'h0000_0108, 4'b0110, 8, got, 100);
    check(count_kind(IN_MEM_READ, mark) == 1, "one delayed read pushed");
    check(u_core.received[mark].addr == 22'h42 && u_core.received[mark].data[0] == 1'b0, "Memory Read request fields");
    check(u_master.retries > 0, "first attempt retried");
    check(got.size() == 6, $sformatf("read to the end of the line: %0d words", got.size()));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i] == u_core.read_word(22'(32'h42 + i)), $sformatf("read word %0d", i));
    end
    settle();
    check(count_kind(IN_READ_RELEASE, mark) == 0, "no release after a full read");

    // Register read
    mark = u_core.received.size();
    u_master.read(32'h0100_0014, 4'b0110, 1, got, 100);
    check(count_kind(IN_REG_READ, mark) == 1, "register read pushed");
    check(got.size() == 1 && got[0] == 32'hcafe_0014, "register read data");

    // Early end: the master takes five of the 29 words of a Memory Read Multiple
    $display("pci_target_tb: early release");
    mark = u_core.received.size();
    u_core.read_delay = 4;
    u_master.read(32'h0000_000c, 4'b1100, 5, got, 100);
    settle();
    check(count_kind(IN_MEM_READ, mark) == 1 && u_core.received[mark].data[0] == 1'b1, "Memory Read Multiple asks for a stream");
    check(got.size() == 5, $sformatf("five words taken, got %0d", got.size()));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i] == u_core.read_word(22'(3 + i)), $sformatf("multiple word %0d", i));
    end
    check(count_kind(IN_READ_RELEASE, mark) == 1, "release after an early end");
    u_master.idle(40);
    check(!u_core.stream_active && u_core.read_fifo.size() == 0, "stream drained to its last word");

    // The next read is requested while the released stream still drains
    $display("pci_target_tb: read requested behind a draining stream");
    mark = u_core.received.size();
    u_master.read(32'h0000_0040, 4'b1100, 3, got, 100);
    u_master.attempt(32'h0000_0080, 4'b1100, 4, none, 4'h0, transferred, got);
    check(u_master.last_result == RETRY && count_kind(IN_MEM_READ, mark) == 2 && requests_draining == 1,
          $sformatf("second read pushed during the drain: %0d requests, %0d while draining",
                    count_kind(IN_MEM_READ, mark), requests_draining));
    u_master.read(32'h0000_0080, 4'b1100, 4, got, 100);
    check(got.size() == 4, $sformatf("read after the drain: %0d words", got.size()));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i] == u_core.read_word(22'(32'h20 + i)), $sformatf("word %0d after the drain", i));
    end
    settle();

    // Master wait states inside a read burst
    $display("pci_target_tb: read with master wait states");
    u_master.irdy_wait[1] = 2;
    u_master.irdy_wait[3] = 1;
    u_master.irdy_wait[4] = 3;
    u_master.read(32'h0000_0800, 4'b1110, 8, got, 100);
    u_master.irdy_wait.delete();
    check(got.size() == 8, $sformatf("line read with waits: %0d words", got.size()));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i] == u_core.read_word(22'(32'h200 + i)), $sformatf("wait-state word %0d", i));
    end
    settle();

    // Fetched words go out on consecutive clocks, and a master that ends in
    // mid-line releases the rest
    $display("pci_target_tb: consecutive read data phases");
    mark = u_core.received.size();
    u_core.read_delay = 4;
    u_master.vary_enables = 1;
    u_master.read(32'h0000_3000, 4'b1100, 43, got, 100);
    u_master.vary_enables = 0;
    check(got.size() == 43 && u_master.last_result == DONE, $sformatf("43 words in one burst: %0d", got.size()));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i] == u_core.read_word(22'(32'hc00 + i)), $sformatf("burst word %0d", i));
    end
    begin
      int apart;
      apart = 0;
      for (int i = 1; i < u_master.done_edges.size(); i++) begin
        apart += int'(u_master.done_edges[i] - u_master.done_edges[i - 1] != 1);
      end
      check(apart == 0 && u_master.target_waits == 0, $sformatf("%0d phases not on consecutive clocks, %0d wait states",
                                                              apart, u_master.target_waits));
    end
    settle();
    check(count_kind(IN_READ_RELEASE, mark) == 1, "release after a mid-line end");
    check(!u_core.stream_active && u_core.read_fifo.size() == 0, "stream drained after a mid-line end");

    // The master's wait states keep AD, TRDY# and STOP#, which the master
    // model checks at every clock
    $display("pci_target_tb: master wait states in mid-burst");
    u_master.irdy_wait[5] = 2;
    u_master.irdy_wait[6] = 1;
    u_master.irdy_wait[13] = 4;
    u_master.read(32'h0000_3400, 4'b1100, 20, got, 100);
    u_master.irdy_wait.delete();
    check(got.size() == 20, $sformatf("burst with master waits: %0d words", got.size()));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i] == u_core.read_word(22'(32'hd00 + i)), $sformatf("master-wait word %0d", i));
    end
    check(u_master.done_edges.size() == 20 && u_master.done_edges[19] - u_master.done_edges[0] == 19 + 7,
          "one phase a clock but for the master's seven wait clocks");
    settle();

    // A prefetch that falls behind gives wait states, and after eight
    // clocks without a word a disconnect
    $display("pci_target_tb: prefetch behind the burst");
    u_core.pause_at = 16;
    u_core.pause_clocks = 12;
    u_master.read(32'h0000_3800, 4'b1100, 32, got, 100);
    check(got.size() == 32 && u_master.last_result == DONE, $sformatf("burst with a late word: %0d words", got.size()));
    check(u_master.target_waits > 0, $sformatf("%0d target wait states while the stream paused", u_master.target_waits));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i] == u_core.read_word(22'(32'he00 + i)), $sformatf("late-word burst word %0d", i));
    end
    settle();
    mark = u_core.received.size();
    u_core.pause_at = 16;
    u_core.pause_clocks = 60;
    u_master.read(32'h0000_3c00, 4'b1100, 32, got, 100);
    u_core.pause_at = -1;
    check(u_master.last_result == DISCONNECT && got.size() >= 8 && got.size() <= 16,
          $sformatf("disconnect while the stream paused, after %0d words", got.size()));
    check(u_master.stop_edge - u_master.done_edges[$] == 8,
          $sformatf("STOP# completed %0d clocks after the last data phase", u_master.stop_edge - u_master.done_edges[$]));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i] == u_core.read_word(22'(32'hf00 + i)), $sformatf("word %0d before the disconnect", i));
    end
    settle();
    u_master.idle(80);
    check(count_kind(IN_READ_RELEASE, mark) == 1, "release after the disconnect");
    check(!u_core.stream_active && u_core.read_fifo.size() == 0, "stream drained after the disconnect");

    // The stream ends at the window, and the target with it
    $display("pci_target_tb: read at the end of the memory window");
    mark = u_core.received.size();
    u_master.read(32'h00ff_ffe8, 4'b1100, 8, got, 100);
    check(got.size() == 6 && u_master.last_result == DISCONNECT, $sformatf("window end: %0d words", got.size()));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i] == u_core.read_word(22'(32'h3f_fffa + i)), $sformatf("window end word %0d", i));
    end
    settle();
    check(count_kind(IN_READ_RELEASE, mark) == 0, "no release once the last word was taken");

    // A posted write taken while a delayed read waits for its repeat ends
    // the read's data before the written line. The core model has fetched
    // ten words into the read FIFO and the holding registers before the
    // write, and they hold the old data.
    $display("pci_target_tb: posted write into a fetched line");
    u_core.read_delay = 4;
    for (int n = 0; n < 3; n++) begin
      bit [31:0] start;
      bit [31:0] written;
      bit [31:0] words[$];
      int releases;
      start = 32'h0000_5000 + 32'(n * 32'h100);
      written = n == 0 ? start : n == 1 ? start + 32'h20 : start - 32'h20;
      mark = u_core.received.size();
      u_master.attempt(start, 4'b1100, 16, none, 4'h0, transferred, got);
      check(u_master.last_result == RETRY, "first attempt retried");
      u_master.idle(30);
      words.delete();
      for (int i = 0; i < 6; i++) begin
        words.push_back(32'h7e70_0000 + 32'(n * 16 + i));
      end
      u_master.write(written, words, 4'b0111, 4'h0, 10);
      u_master.idle(4);
      u_master.read(start, 4'b1100, 16, got, 100);
      expect_words.delete();
      for (int i = 0; i < got.size(); i++) begin
        expect_words.push_back(u_core.read_word(22'(start / 4 + i)));
      end
      check(got == expect_words, $sformatf("burst after a write at %08h returns the memory's words", written));
      case (n)
        0: check(count_kind(IN_MEM_READ, mark) == 2 && got.size() == 16,
                 $sformatf("write to the start line: %0d requests, %0d words", count_kind(IN_MEM_READ, mark),
                           got.size()));
        1: check(u_master.last_result == DISCONNECT && got.size() == 8,
                 $sformatf("write to the second line: burst of %0d words ended in %0d", got.size(),
                           u_master.last_result));
        default: check(u_master.last_result == DONE && got.size() == 16,
                       $sformatf("write below the read: burst of %0d words ended in %0d", got.size(),
                                 u_master.last_result));
      endcase
      if (n == 1) begin
        u_master.read(written, 4'b1100, 8, got, 100);
        check(got.size() == 8 && got[0] == words[0] && got[5] == words[5] && got[6] == u_core.read_word(22'(written / 4 + 6)),
              $sformatf("read of the written line: %0d words", got.size()));
      end
      settle();
      releases = count_kind(IN_READ_RELEASE, mark);
      check(releases == count_kind(IN_MEM_READ, mark), $sformatf("%0d releases for %0d reads", releases,
                                                               count_kind(IN_MEM_READ, mark)));
      check(!u_core.stream_active && u_core.read_fifo.size() == 0, "streams drained");
    end

    // One delayed read at a time
    $display("pci_target_tb: second read while one is held");
    mark = u_core.received.size();
    u_core.read_delay = 60;
    u_master.attempt(32'h0000_0400, 4'b0110, 1, none, 4'h0, transferred, got);
    check(u_master.last_result == RETRY, "first read retried");
    u_master.idle(2);
    u_master.attempt(32'h0000_0500, 4'b0110, 1, none, 4'h0, transferred, got);
    check(u_master.last_result == RETRY, "other read retried");
    check(count_kind(IN_MEM_READ, mark) == 1, "other read not pushed");
    u_master.read(32'h0000_0400, 4'b0110, 1, got, 100);
    check(got.size() == 1 && got[0] == u_core.read_word(22'h100), "held read completes");
    settle();
    check(count_kind(IN_READ_RELEASE, mark) == 1, "release after taking one of eight words");

    // Discard timer, shortened to 128 clocks here
    $display("pci_target_tb: discard timer");
    mark = u_core.received.size();
    u_core.read_delay = 4;
    u_master.attempt(32'h0000_0600, 4'b0110, 1, none, 4'h0, transferred, got);
    u_master.idle(100);
    check(discard_events == 0, "no discard before the timer");
    u_master.idle(60);
    check(discard_events == 1, "discard pulse");
    check(count_kind(IN_READ_RELEASE, mark) == 1, "release on discard");
    check(!u_core.stream_active && u_core.read_fifo.size() == 0, "discarded stream drained");
    u_master.read(32'h0000_0600, 4'b0110, 2, got, 100);
    check(count_kind(IN_MEM_READ, mark) == 2, "repeat after discard is a new request");
    check(got.size() == 2 && got[1] == u_core.read_word(22'h181), "read after discard");
    settle();

    // A register read taken while a released stream drains, and ended there
    // by a write to SCRATCH with byte enables 0011. The core model reads
    // the register before the write reaches it, and the repeat must return
    // the merged value.
    $display("pci_target_tb: register read ended while a released stream drains");
    begin
      bit [31:0] words[$];
      int requested;
      int ended;
      u_core.registers[10'h005] = 32'h4102_f3a5;
      requested = requests_draining;
      ended = ends_draining;

      // fetch the old stream, end it after five words and hold its release
      u_master.attempt(32'h0000_7800, 4'b1100, 16, none, 4'h0, transferred, got);
      u_master.idle(20);
      u_core.drain = 0;
      u_master.read(32'h0000_7800, 4'b1100, 5, got, 100);
      check(got.size() == 5, $sformatf("old stream: %0d words", got.size()));

      // the register read is pushed behind it, then SCRATCH is written
      u_master.attempt(32'h0100_0014, 4'b0110, 1, none, 4'h0, transferred, got);
      check(u_master.last_result == RETRY && requests_draining == requested + 1,
            $sformatf("register read retried and pushed while the old stream drains: %0d pushed",
                      requests_draining - requested));
      words.push_back(32'h61fc_9157);
      u_master.write(32'h0100_0014, words, 4'b0111, 4'b1100, 10);
      u_master.idle(4);
      check(ends_draining == ended + 1 && streams_draining() == 2,
            $sformatf("register read ended while the old stream drains: %0d ended, %0d streams draining",
                      ends_draining - ended, streams_draining()));

      // let the old release through, and hold the FIFO while SCRATCH is read
      pass_old_release();
      check(u_core.registers[10'h005] == 32'h4102_9157, $sformatf("SCRATCH holds %08h", u_core.registers[10'h005]));

      u_master.read(32'h0100_0014, 4'b0110, 1, got, 100);
      check(got.size() == 1 && got[0] == 32'h4102_9157,
            $sformatf("register read after the write returned %08h in %0d words, SCRATCH holds 41029157",
                      got.size() != 0 ? got[0] : 32'h0, got.size()));
      settle();
      check(!u_core.stream_active && u_core.read_fifo.size() == 0 && stream_released.size() == 0,
            "streams drained");
    end

    // A read taken while a released stream drains, and ended there by a
    // write to its start line or by the discard timer. The core model keeps
    // the old stream going while it holds the release in its inbound FIFO.
    // Once the release passes, it holds the FIFO again while the ended
    // read's words are fetched, so they are older than the write. A later
    // read must take none of them.
    $display("pci_target_tb: reads ended while a released stream drains");
    u_core.read_delay = 4;
    for (int n = 0; n < 2; n++) begin
      bit [31:0] old_start;
      bit [31:0] start;
      bit [31:0] later;
      bit [31:0] words[$];
      int requested;
      int ended;
      int discards_before;
      string ending;
      ending = n == 0 ? "write to the start line" : "discard";
      $display("pci_target_tb: %s", ending);
      old_start = 32'h0000_7000 + 32'(n * 32'h400);
      start = old_start + 32'h200;
      later = n == 0 ? start : start + 32'h100;
      requested = requests_draining;
      ended = ends_draining;

      // fetch the old stream, end it after five words and hold its release
      u_master.attempt(old_start, 4'b1100, 16, none, 4'h0, transferred, got);
      u_master.idle(20);
      u_core.drain = 0;
      u_master.read(old_start, 4'b1100, 5, got, 100);
      check(got.size() == 5, $sformatf("old stream: %0d words", got.size()));

      // the new read is pushed behind it, and its repeat is retried
      u_master.attempt(start, 4'b1100, 8, none, 4'h0, transferred, got);
      check(u_master.last_result == RETRY && requests_draining == requested + 1,
            $sformatf("new read retried and pushed while the old stream drains: %0d pushed",
                      requests_draining - requested));
      u_master.idle(2);
      u_master.attempt(start, 4'b1100, 8, none, 4'h0, transferred, got);
      check(u_master.last_result == RETRY, "its repeat is retried while the old stream drains");

      if (n == 0) begin
        words.delete();
        words.push_back(32'h2955_2150);
        words.push_back(32'h2955_2151);
        u_master.write(start, words, 4'b0111, 4'h0, 10);
      end else begin
        discards_before = discard_events;
        u_master.idle(150);
        check(discard_events == discards_before + 1, "new read discarded while the old stream drains");
      end
      u_master.idle(4);
      check(ends_draining == ended + 1 && streams_draining() == 2,
            $sformatf("new read ended while the old stream drains: %0d ended, %0d streams draining",
                      ends_draining - ended, streams_draining()));

      // let the old release through, and hold the FIFO from the new stream's start
      pass_old_release();

      // a later read returns memory's words
      u_master.read(later, 4'b1100, 8, got, 100);
      expect_words.delete();
      for (int i = 0; i < 8; i++) begin
        expect_words.push_back(u_core.read_word(22'(later / 4 + i)));
      end
      check(got == expect_words, $sformatf("%s: read at %08h returned %0d words, first %08h, memory holds %08h",
                                           ending, later, got.size(), got.size() != 0 ? got[0] : 32'h0,
                                           expect_words[0]));
      settle();
      check(!u_core.stream_active && u_core.read_fifo.size() == 0 && stream_released.size() == 0,
            "streams drained");
    end

    // Address parity error: no DEVSEL#, one event
    $display("pci_target_tb: address parity error");
    mark = u_core.received.size();
    parity_before = parity_events;
    u_master.bad_address_parity = 1;
    data.delete();
    data.push_back(32'h5555_aaaa);
    u_master.attempt(32'h0000_0700, 4'b0111, 1, data, 4'h0, transferred, got);
    u_master.bad_address_parity = 0;
    settle();
    check(u_master.last_result == MASTER_ABORT, "address parity error is not claimed");
    check(parity_events == parity_before + 1, "address parity event");
    check(u_core.received.size() == mark, "nothing pushed");

    // Data parity error on the third of four phases
    $display("pci_target_tb: data parity error");
    parity_before = parity_events;
    u_master.bad_data_phase = 2;
    data.delete();
    for (int i = 0; i < 4; i++) begin
      data.push_back(32'h7000_0000 + 32'(i));
    end
    u_master.write(32'h0000_0a00, data, 4'b0111, 4'h0, 10);
    u_master.bad_data_phase = -1;
    settle();
    check(u_master.perr_seen == 1, $sformatf("PERR# seen %0d times", u_master.perr_seen));
    check(parity_events == parity_before + 1, "data parity event");

    // Non-linear burst order
    $display("pci_target_tb: non-linear burst order");
    begin
      int disconnects_before;
      disconnects_before = u_master.disconnects;
      data.delete();
      data.push_back(32'h1111_0001);
      data.push_back(32'h1111_0002);
      mark = u_core.received.size();
      u_master.attempt(32'h0000_0b02, 4'b0111, 2, data, 4'h0, transferred, got);
      check(transferred == 1 && u_master.last_result == DISCONNECT, "disconnect after the first phase");
      settle();
      check(u_core.received.size() == mark + 1 && u_core.received[mark].last, "the disconnected phase is the last");
    end

    // End of the memory window
    $display("pci_target_tb: end of the memory window");
    data.delete();
    for (int i = 0; i < 3; i++) begin
      data.push_back(32'h2222_0000 + 32'(i));
    end
    u_master.attempt(32'h00ff_fff8, 4'b0111, 3, data, 4'h0, transferred, got);
    check(transferred == 2 && u_master.last_result == DISCONNECT, $sformatf("window end: %0d phases", transferred));
    settle();
    check(u_core.memory[22'h3ffffe] == 32'h2222_0000 && u_core.memory[22'h3fffff] == 32'h2222_0001, "last words of the window");

    // Other commands and addresses are not claimed
    $display("pci_target_tb: decode");
    u_master.attempt(32'h0000_0000, 4'b0010, 1, none, 4'h0, transferred, got);
    check(u_master.last_result == MASTER_ABORT, "I/O read not claimed");
    u_master.attempt(32'h0100_1000, 4'b0110, 1, none, 4'h0, transferred, got);
    check(u_master.last_result == MASTER_ABORT, "address above the register window not claimed");

    // Core in reset: every access retried, nothing pushed
    $display("pci_target_tb: core down");
    settle();
    mark = u_core.received.size();
    core_down = 1'b1;
    data.delete();
    data.push_back(32'h3333_0000);
    u_master.attempt(32'h0000_0c00, 4'b0111, 1, data, 4'h0, transferred, got);
    check(u_master.last_result == RETRY, "write retried while the core is down");
    u_master.attempt(32'h0000_0c00, 4'b0110, 1, none, 4'h0, transferred, got);
    check(u_master.last_result == RETRY, "read retried while the core is down");
    check(u_core.received.size() == mark, "nothing pushed while the core is down");
    core_down = 1'b0;
    u_master.write(32'h0000_0c00, data, 4'b0111, 4'h0, 10);
    settle();
    check(u_core.memory[22'h300] == 32'h3333_0000, "write after the core is back");

    // PCI reset in the middle of a burst, then an access in the first clock after it
    $display("pci_target_tb: PCI reset mid-burst");
    data.delete();
    for (int i = 0; i < 16; i++) begin
      data.push_back(32'h4444_0000 + 32'(i));
    end
    fork
      begin
        bit [31:0] unused[$];
        u_master.attempt(32'h0000_0d00, 4'b0111, 16, data, 4'h0, transferred, unused);
      end
      begin
        u_master.idle(8);
        #1 rst_n = 1'b0;
        #2 check(dut_ad_oe == 32'h0 && !dut_target_oe && !dut_frame_oe, "reset turns every enable off at once");
      end
    join_any
    disable fork;
    u_master.release_bus();
    u_master.idle(3);
    @(negedge clk) rst_n = 1'b1;
    data.delete();
    data.push_back(32'h5555_0001);
    u_master.write(32'h0000_0e00, data, 4'b0111, 4'h0, 10);
    settle();
    check(u_core.memory[22'h380] == 32'h5555_0001, "write right after reset");

    check(target_releases > 0, $sformatf("target released DEVSEL#, TRDY# and STOP# after one high clock %0d times", target_releases));
    check(u_master.errors == 0, $sformatf("master protocol errors: %0d", u_master.errors));
    check(u_bus.errors == 0, $sformatf("inbound port errors: %0d", u_bus.errors));

    if (failures == 0) begin
      $display("PASS pci_target_tb: %0d checks", checks);
    end else begin
      $display("FAIL pci_target_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
