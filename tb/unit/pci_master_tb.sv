// PCI master unit bench

module pci_master_tb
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
  logic [2:0] target_drives;
  logic perr_window;

  int checks = 0;
  int failures = 0;
  int parity_events = 0;
  int pops = 0;

  always #15 clk = !clk;

  pci_unit_bus u_bus (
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
    .req_n(2'b11),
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
    .target_oe(dut_target_oe),
    .perr_window(perr_window)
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

  pci_unit_target u_target (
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
    .drives(target_drives)
  );

  always @(posedge clk) begin
    if (evt_parity && rst_n) begin
      parity_events++;
    end
    if (pm_pop) begin
      pops++;
    end
  end

  // The master's PERR# window, from the pins: the clock from edge k + 1 to
  // k + 2 after a data phase of the bridge's write completed at edge k
  // (IRDY#, TRDY# and DEVSEL# asserted, DEVSEL# first by subtractive
  // decode, the fourth edge after the address phase), and no other clock:
  // not after reads, retries, master or target aborts, nor after a reset
  // that falls between k and k + 2. perr_window, as it stood in the clock
  // before each edge, is checked against this at every edge.
  longint edge_count = 0;
  longint write_done_edge = -10;
  longint address_edge = 0;
  bit cycle_write = 0;
  bit claimed_in_time = 0;
  logic frame_before = 1'b1;
  int window_clocks = 0;

  always @(posedge clk) begin
    bit expected;
    edge_count++;
    expected = rst_n && write_done_edge == edge_count - 2;
    checks++;
    if (perr_window !== expected) begin
      failures++;
      $display("%t FAIL perr_window %b in the clock before edge %0d, expected %b (last write data phase at edge %0d)",
               $realtime, perr_window, edge_count, expected, write_done_edge);
    end
    if (perr_window === 1'b1) begin
      window_clocks++;
    end
    if (frame_n === 1'b0 && frame_before !== 1'b0) begin
      cycle_write = cbe_n[0];
      address_edge = edge_count;
      claimed_in_time = 0;
    end
    if (devsel_n === 1'b0 && edge_count <= address_edge + 4) begin
      claimed_in_time = 1;
    end
    if (rst_n && irdy_n === 1'b0 && trdy_n === 1'b0 && devsel_n === 1'b0 && cycle_write && claimed_in_time) begin
      write_done_edge = edge_count;
    end
    frame_before = frame_n;
  end

  always @(negedge rst_n) begin
    write_done_edge = -10;
  end

  // Parity events and window clocks with the reset included, and the
  // bridge's own PERR# enable, for the reset cases
  int raw_events = 0;
  int unknown_events = 0;
  int window_halves = 0;
  int own_perr_drives = 0;
  bit watch_own_perr = 0;

  always @(posedge clk) begin
    if (evt_parity === 1'b1) begin
      raw_events++;
    end
    if (edge_count > 8 && $isunknown(evt_parity)) begin
      unknown_events++;
    end
  end

  always @(negedge clk) begin
    if (perr_window === 1'b1) begin
      window_halves++;
    end
  end

  always @(u_bus.perr_n_oe or watch_own_perr) begin
    if (watch_own_perr && u_bus.perr_n_oe !== 1'b0) begin
      own_perr_drives++;
    end
  end

  // PERR# from the bench, around the next cycle after a plan is set. Edges
  // count from the address phase a and from k, the last edge with IRDY#
  // asserted: AT_K2 is low at k + 2, LATE at k + 3, EARLY from a + 3 held
  // through k + 2, THROUGH from a + 2 through k + 3. After its last low
  // clock PERR# is driven high for one clock, then released.
  typedef enum int {PERR_NONE, PERR_AT_K2, PERR_EARLY, PERR_LATE, PERR_THROUGH} perr_plan_t;
  perr_plan_t perr_plan = PERR_NONE;
  logic bench_perr_oe = 1'b0;
  logic bench_perr_out = 1'b1;
  logic perr_held = 1'b0;
  assign perr_n = perr_held ? 1'b0 : bench_perr_oe ? bench_perr_out : 1'bz;

  initial begin
    perr_plan_t active;
    bit in_cycle;
    logic frame_seen;
    longint e;
    longint k;
    longint low_from;
    longint low_until;
    active = PERR_NONE;
    in_cycle = 0;
    frame_seen = 1'b1;
    e = 0;
    k = 0;
    low_from = 64'h7fff_ffff_ffff_ffff;
    low_until = -1;
    forever begin
      @(posedge clk);
      e++;
      if (!in_cycle && frame_n === 1'b0 && frame_seen !== 1'b0) begin
        in_cycle = 1;
        active = perr_plan;
        perr_plan = PERR_NONE;
        if (active == PERR_EARLY) begin
          low_from = e + 3;
          low_until = 64'h7fff_ffff_ffff_ffff;
        end else if (active == PERR_THROUGH) begin
          low_from = e + 2;
          low_until = 64'h7fff_ffff_ffff_ffff;
        end
      end else if (in_cycle) begin
        if (irdy_n === 1'b0) begin
          k = e;
        end
        if (frame_n === 1'b1 && irdy_n === 1'b1) begin
          in_cycle = 0;
          case (active)
            PERR_AT_K2: begin
              low_from = k + 2;
              low_until = k + 2;
            end
            PERR_LATE: begin
              low_from = k + 3;
              low_until = k + 3;
            end
            PERR_EARLY: low_until = k + 2;
            PERR_THROUGH: low_until = k + 3;
            default: ;
          endcase
          active = PERR_NONE;
        end
      end
      frame_seen = frame_n;
      #4ns;
      if (e + 1 >= low_from && e + 1 <= low_until) begin
        bench_perr_oe = 1'b1;
        bench_perr_out = 1'b0;
      end else if (bench_perr_oe && bench_perr_out == 1'b0) begin
        bench_perr_out = 1'b1;
      end else begin
        bench_perr_oe = 1'b0;
        bench_perr_out = 1'b1;
      end
    end
  end

  // Two drivers on one line in the middle of a clock
  always @(negedge clk) begin
    if ((|dut_ad_oe && target_drives[0]) || (dut_par_oe && target_drives[1])
        || (dut_target_oe && target_drives[2])) begin
      failures++;
      $display("%t ERROR bridge and target drive one line", $realtime);
    end
  end

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // Wait for the completion of the next request
  task automatic complete(output in_msg_t done);
    int start;
    int waited = 0;
    start = u_core.received.size();
    while (u_core.received.size() == start && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (u_core.received.size() == start) begin
      done = '0;
      check(0, "no completion");
    end else begin
      done = u_core.received[start];
    end
  endtask

  // One access: request, completion and what the target saw
  task automatic access(pm_kind_t kind, bit [31:0] addr, bit [3:0] byte_en, bit [31:0] data, output in_msg_t done);
    u_core.request(kind, addr, byte_en, data);
    complete(done);
    check(done.kind == IN_MASTER_DONE, "completion kind");
    check(done.last == !kind[0], "last marks a read");
  endtask

  initial begin
    #(2ms);
    $display("FAIL pci_master_tb: watchdog");
    $finish;
  end

  // One access with a PERR# plan: the parity events and window clocks that
  // it must give
  task automatic perr_case(perr_plan_t plan, pm_kind_t kind, bit [31:0] addr, int events, int windows,
                           bit error, string what);
    in_msg_t done;
    int events_before;
    int windows_before;
    events_before = parity_events;
    windows_before = window_clocks;
    perr_plan = plan;
    access(kind, addr, 4'b1111, addr ^ 32'h5a5a_0000, done);
    repeat (6) @(posedge clk);
    check(done.error == error, $sformatf("%s: completion error %b", what, done.error));
    check(parity_events - events_before == events,
          $sformatf("%s: %0d parity events, expected %0d", what, parity_events - events_before, events));
    check(window_clocks - windows_before == windows,
          $sformatf("%s: %0d window clocks, expected %0d", what, window_clocks - windows_before, windows));
  endtask

  // A check of the reset cases, which stops the run at a wrong result
  task automatic require(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endtask

  // Drive a held PERR# high for one clock, then leave it to the plan
  task automatic release_perr();
    @(negedge clk);
    perr_held = 1'b0;
    bench_perr_oe = 1'b1;
    bench_perr_out = 1'b1;
  endtask

  // Empty the crossing queues, as both sides do on a PCI reset
  function automatic void clear_crossing();
    u_core.pm_fifo.delete();
    u_core.inbound.delete();
    u_core.returning.delete();
  endfunction

  // A write with PERR# at k + 2 after a reset: one event, one window clock.
  // A queued write has its plan set already.
  task automatic write_after_reset(bit [31:0] addr, bit queued, string what);
    in_msg_t done;
    int events_before;
    int windows_before;
    bit [31:0] data;
    events_before = raw_events;
    windows_before = window_clocks;
    data = addr ^ 32'h3c3c_0000;
    if (!queued) begin
      perr_plan = PERR_AT_K2;
      u_core.request(PM_MEM_WRITE, addr, 4'b1111, data);
    end
    complete(done);
    repeat (6) @(posedge clk);
    $display("pci_master_tb: %s: write after the reset, %0d parity events, %0d window clocks", what,
             raw_events - events_before, window_clocks - windows_before);
    require(done.kind == IN_MASTER_DONE && !done.error, $sformatf("%s: write after the reset completes", what));
    require(u_target.space[{3'b011, 1'b0, addr}] == data, $sformatf("%s: write after the reset lands", what));
    require(raw_events - events_before == 1,
            $sformatf("%s: %0d parity events for PERR# at k + 2 of the write after the reset, expected 1", what,
                      raw_events - events_before));
    require(window_clocks - windows_before == 1,
            $sformatf("%s: %0d window clocks for the write after the reset, expected 1", what,
                      window_clocks - windows_before));
  endtask

  // A PCI reset that falls in the PERR# window of a completed write, with
  // PERR# held low from the reset on. A reset of zero clocks ends before
  // edge k + 2; a longer one spans it, and the next write then waits at
  // the release.
  task automatic reset_in_window(bit [31:0] addr, int reset_clocks, string what);
    int events_before;
    int windows_before;
    int halves_before;
    int claimed_before;
    int waited;
    longint edge_k2;

    $display("pci_master_tb: %s", what);
    u_core.request(PM_MEM_WRITE, addr, 4'b1111, addr ^ 32'h0f0f_0000);
    waited = 0;
    @(posedge clk);
    #1;
    while (perr_window !== 1'b1 && waited < 100) begin
      @(posedge clk);
      #1;
      waited++;
    end
    require(perr_window === 1'b1, $sformatf("%s: no PERR# window for the write", what));

    // Reset 5 ns into the window, PERR# low from then on
    events_before = raw_events;
    windows_before = window_clocks;
    halves_before = window_halves;
    edge_k2 = edge_count + 1;
    #4;
    rst_n = 1'b0;
    perr_held = 1'b1;
    clear_crossing();
    $display("pci_master_tb: %s: reset in the window before edge %0d, PERR# low from the reset", what, edge_k2);
    repeat (reset_clocks) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (reset_clocks > 0) begin
      perr_plan = PERR_AT_K2;
      u_core.request(PM_MEM_WRITE, addr + 32'h4, 4'b1111, (addr + 32'h4) ^ 32'h3c3c_0000);
    end
    $display("pci_master_tb: %s: released after edge %0d, edge k + 2 is %0d", what, edge_count, edge_k2);

    // No event or window from PERR# sampled after the reset
    repeat (2) @(posedge clk);
    release_perr();
    require(edge_count >= edge_k2 + 1, $sformatf("%s: PERR# not held past edge k + 2", what));
    require(raw_events == events_before,
            $sformatf("%s: %0d parity events from PERR# around the reset, expected none", what,
                      raw_events - events_before));
    require(window_clocks == windows_before && window_halves == halves_before,
            $sformatf("%s: PERR# window open in %0d clocks after the reset, expected none", what,
                      window_clocks - windows_before));
    require(unknown_events == 0, $sformatf("%s: parity event unknown in %0d clocks", what, unknown_events));

    // Idle with no request, then a write that behaves as before
    if (reset_clocks == 0) begin
      claimed_before = u_target.claimed;
      repeat (4) @(posedge clk);
      #1;
      require(!dut_frame_oe && !dut_irdy_oe && u_target.claimed == claimed_before,
              $sformatf("%s: master not idle after the reset", what));
      write_after_reset(addr + 32'h4, 1'b0, what);
    end else begin
      write_after_reset(addr + 32'h4, 1'b1, what);
    end
  endtask

  // PERR# low while the unit is held in reset and through the release,
  // with a write presented in the first clock after it. PERR# is released
  // long before that write's edge k + 2.
  task automatic perr_through_reset(bit [31:0] addr, int reset_clocks);
    in_msg_t done;
    int events_before;
    int windows_before;
    int halves_before;
    bit [31:0] data;

    $display("pci_master_tb: PERR# low through a PCI reset of %0d clocks", reset_clocks + 1);
    data = addr ^ 32'h6969_0000;
    repeat (2) @(posedge clk);
    events_before = raw_events;
    windows_before = window_clocks;
    halves_before = window_halves;
    own_perr_drives = 0;
    watch_own_perr = 1;
    @(negedge clk);
    rst_n = 1'b0;
    clear_crossing();
    @(negedge clk);
    perr_held = 1'b1;
    repeat (reset_clocks) @(negedge clk);
    require(raw_events == events_before && window_clocks == windows_before && window_halves == halves_before,
            "PERR# low in reset: parity event or window while in reset");

    // Release with the write waiting, PERR# low for two more clocks
    rst_n = 1'b1;
    u_core.request(PM_MEM_WRITE, addr, 4'b1111, data);
    repeat (2) @(posedge clk);
    release_perr();
    $display("pci_master_tb: PERR# released two clocks after the reset, %0d parity events, %0d window clocks",
             raw_events - events_before, window_clocks - windows_before);
    require(raw_events == events_before,
            $sformatf("PERR# low through the release: %0d parity events, expected none", raw_events - events_before));
    require(window_clocks == windows_before && window_halves == halves_before,
            "PERR# low through the release: window open before the write's data phase");

    // The write completes with its own window and no event
    complete(done);
    repeat (6) @(posedge clk);
    watch_own_perr = 0;
    require(!done.error && u_target.space[{3'b011, 1'b0, addr}] == data, "write after the reset lands");
    require(raw_events == events_before, "PERR# released before k + 2: no parity event for the write");
    require(window_clocks - windows_before == 1,
            $sformatf("%0d window clocks for the write after the reset, expected 1", window_clocks - windows_before));
    require(own_perr_drives == 0, $sformatf("the bridge drove PERR# %0d times around the reset", own_perr_drives));
    require(unknown_events == 0, $sformatf("parity event unknown in %0d clocks", unknown_events));
  endtask

  initial begin
    in_msg_t done;
    int claimed_before;
    int pops_before;
    int windows_before;

    #100 rst_n = 1'b1;
    repeat (6) @(posedge clk);

    // Parked on the bridge with no request
    $display("pci_master_tb: parking");
    repeat (4) @(posedge clk);
    check(dut_ad_oe == 32'hffff_ffff && dut_cbe_oe && dut_par_oe, "bridge drives AD, C/BE# and PAR when parked");
    @(posedge clk);
    begin
      logic [31:0] ad_then;
      logic [3:0] cbe_then;
      ad_then = ad;
      cbe_then = cbe_n;
      @(posedge clk);
      #1 check(par === ^{ad_then, cbe_then}, "PAR one clock after the parked AD");
    end

    // Memory write and read
    $display("pci_master_tb: memory write and read");
    access(PM_MEM_WRITE, 32'h8000_0010, 4'b0101, 32'h1234_5678, done);
    check(!done.error, "memory write completes");
    check(u_target.log[$].command == 4'b0111 && u_target.log[$].address == 32'h8000_0010, "Memory Write cycle");
    check(u_target.log[$].enables == 4'b1010 && u_target.log[$].data == 32'h1234_5678, "write byte enables and data");
    access(PM_MEM_READ, 32'h8000_0010, 4'b1111, 32'h0, done);
    check(!done.error && done.data == 32'h1234_5678, $sformatf("memory read data %h", done.data));
    check(u_target.log[$].command == 4'b0110 && u_target.log[$].enables == 4'b0000, "Memory Read cycle");

    // I/O write and read at the 16-bit address
    $display("pci_master_tb: I/O");
    access(PM_IO_WRITE, 32'h4000_1236, 4'b0100, 32'h00aa_0000, done);
    check(!done.error, "I/O write completes");
    check(u_target.log[$].command == 4'b0011 && u_target.log[$].address == 32'h0000_1236, "I/O Write cycle at the 16-bit address");
    access(PM_IO_READ, 32'h4000_1236, 4'b0100, 32'h0, done);
    check(u_target.log[$].command == 4'b0010 && done.data == 32'h00aa_0000, "I/O Read cycle and data");

    // Byte and halfword I/O at each offset carry the address of the lowest
    // enabled byte, and memory cycles keep AD[1:0] at 00 for linear order
    $display("pci_master_tb: byte addresses of I/O and memory cycles");
    for (int offset = 0; offset < 4; offset++) begin
      for (int size = 0; size < 2; size++) begin
        bit [3:0] bytes;
        bit [31:0] addr;
        if (size == 0) begin
          bytes = 4'b0001 << offset;
        end else begin
          bytes = offset[1] ? 4'b1100 : 4'b0011;
        end
        addr = 32'h4000_0500 + 32'(offset);
        access(PM_IO_WRITE, addr, bytes, 32'h5566_7788, done);
        check(u_target.log[$].command == 4'b0011 && u_target.log[$].address == {16'h0000, addr[15:0]}
              && u_target.log[$].enables == ~bytes,
              $sformatf("I/O Write of %b at %h: AD %h, C/BE# %b", bytes, addr, u_target.log[$].address,
                        u_target.log[$].enables));
        access(PM_IO_READ, addr, bytes, 32'h0, done);
        check(u_target.log[$].command == 4'b0010 && u_target.log[$].address == {16'h0000, addr[15:0]}
              && u_target.log[$].enables == ~bytes,
              $sformatf("I/O Read of %b at %h: AD %h, C/BE# %b", bytes, addr, u_target.log[$].address,
                        u_target.log[$].enables));
        addr = 32'h8000_0500 + 32'(offset);
        access(PM_MEM_WRITE, addr, bytes, 32'h5566_7788, done);
        check(u_target.log[$].command == 4'b0111 && u_target.log[$].address == 32'h8000_0500
              && u_target.log[$].enables == ~bytes,
              $sformatf("Memory Write of %b at %h: AD %h, C/BE# %b", bytes, addr, u_target.log[$].address,
                        u_target.log[$].enables));
        access(PM_MEM_READ, addr, bytes, 32'h0, done);
        check(u_target.log[$].command == 4'b0110 && u_target.log[$].address == 32'h8000_0500
              && u_target.log[$].enables == ~bytes,
              $sformatf("Memory Read of %b at %h: AD %h, C/BE# %b", bytes, addr, u_target.log[$].address,
                        u_target.log[$].enables));
      end
    end

    // Configuration write and read, address as given
    $display("pci_master_tb: configuration");
    access(PM_CFG_WRITE, 32'h0001_0804, 4'b1111, 32'hfeed_beef, done);
    check(u_target.log[$].command == 4'b1011 && u_target.log[$].address == 32'h0001_0804, "Configuration Write cycle");
    access(PM_CFG_READ, 32'h0001_0804, 4'b1111, 32'h0, done);
    check(u_target.log[$].command == 4'b1010 && done.data == 32'hfeed_beef, "Configuration Read cycle and data");

    // Retried three times, then done once
    $display("pci_master_tb: retry");
    claimed_before = u_target.claimed;
    pops_before = pops;
    u_target.retries_left = 3;
    access(PM_MEM_WRITE, 32'h8000_0020, 4'b1111, 32'h0bad_cafe, done);
    check(u_target.claimed == claimed_before + 4, $sformatf("%0d cycles for three retries", u_target.claimed - claimed_before));
    check(pops == pops_before + 1 && !done.error, "one pop and one completion after retries");
    check(u_target.space[{3'b011, 1'b0, 32'h8000_0020}] == 32'h0bad_cafe, "retried write lands once");

    // Target wait states
    u_target.wait_states = 3;
    access(PM_MEM_READ, 32'h8000_0020, 4'b1111, 32'h0, done);
    u_target.wait_states = 0;
    check(done.data == 32'h0bad_cafe, "read through target wait states");

    // Subtractive decode, DEVSEL# in the last clock before master abort
    $display("pci_master_tb: subtractive decode");
    u_target.decode_delay = 2;
    access(PM_MEM_READ, 32'h8000_0020, 4'b1111, 32'h0, done);
    check(!done.error && done.data == 32'h0bad_cafe, "read from a subtractive target");
    u_target.decode_delay = 3;
    access(PM_MEM_READ, 32'h8000_0020, 4'b1111, 32'h0, done);
    check(done.error && done.data == 32'hffff_ffff, "DEVSEL# one clock later is a master abort");
    u_target.decode_delay = 0;
    repeat (8) @(posedge clk);

    // Master abort: nobody claims below 0x8000_0000
    $display("pci_master_tb: master abort");
    access(PM_MEM_READ, 32'h1000_0000, 4'b1111, 32'h0, done);
    check(done.error && done.data == 32'hffff_ffff, "master-aborted read returns all ones with error");
    access(PM_MEM_WRITE, 32'h1000_0000, 4'b1111, 32'h0, done);
    check(done.error, "master-aborted write has error");

    // Target abort
    $display("pci_master_tb: target abort");
    u_target.abort_next = 1;
    access(PM_MEM_READ, 32'h8000_0040, 4'b1111, 32'h0, done);
    check(done.error && done.data == 32'hffff_ffff, "target-aborted read returns all ones with error");

    // Bad parity on read data: PERR# two clocks later and an event
    $display("pci_master_tb: read data parity");
    u_target.bad_read_parity = 1;
    access(PM_MEM_READ, 32'h8000_0010, 4'b1111, 32'h0, done);
    u_target.bad_read_parity = 0;
    repeat (4) @(posedge clk);
    check(u_target.perr_seen == 1, $sformatf("PERR# seen %0d times", u_target.perr_seen));
    check(parity_events == 1, $sformatf("%0d parity events", parity_events));

    // The master's PERR# window (release 1.1): one parity event for PERR#
    // at k + 2 of a completed write, asserted there or early and held;
    // none for PERR# one clock late, after a read, or around a retried or
    // aborted write
    $display("pci_master_tb: PERR# window");
    perr_case(PERR_AT_K2, PM_MEM_WRITE, 32'h8000_0300, 1, 1, 0, "memory write, PERR# at k + 2");
    perr_case(PERR_AT_K2, PM_IO_WRITE, 32'h4000_0304, 1, 1, 0, "I/O write, PERR# at k + 2");
    perr_case(PERR_AT_K2, PM_CFG_WRITE, 32'h0001_0308, 1, 1, 0, "configuration write, PERR# at k + 2");
    u_target.wait_states = 3;
    perr_case(PERR_EARLY, PM_MEM_WRITE, 32'h8000_030c, 1, 1, 0, "memory write, PERR# early and held");
    u_target.wait_states = 0;
    perr_case(PERR_LATE, PM_MEM_WRITE, 32'h8000_0310, 0, 1, 0, "memory write, PERR# at k + 3");
    perr_case(PERR_NONE, PM_MEM_WRITE, 32'h8000_0314, 0, 1, 0, "memory write, no PERR#");
    u_target.perr_checks = 0;
    perr_case(PERR_AT_K2, PM_MEM_READ, 32'h8000_0310, 0, 0, 0, "memory read, PERR# at k + 2");
    perr_case(PERR_EARLY, PM_IO_READ, 32'h4000_0304, 0, 0, 0, "I/O read, PERR# early and held");
    u_target.perr_checks = 1;
    u_target.retries_left = 1;
    perr_case(PERR_THROUGH, PM_MEM_WRITE, 32'h8000_0318, 0, 1, 0, "retried write, PERR# throughout the retry");
    perr_case(PERR_THROUGH, PM_MEM_WRITE, 32'h1000_0320, 0, 0, 1, "master-aborted write, PERR# throughout");
    u_target.abort_next = 1;
    perr_case(PERR_THROUGH, PM_MEM_WRITE, 32'h8000_0324, 0, 0, 1, "target-aborted write, PERR# throughout");
    u_target.decode_delay = 3;
    perr_case(PERR_THROUGH, PM_MEM_WRITE, 32'h8000_0328, 0, 0, 1, "write with DEVSEL# too late, PERR# throughout");
    u_target.decode_delay = 0;
    repeat (8) @(posedge clk);

    // The bridge's own PERR#, after read data with bad parity, with a write
    // right behind it: one event, and the assertion in the bus shows that
    // the bridge does not drive PERR# in the write's window
    $display("pci_master_tb: own PERR# before a write");
    begin
      int events_before;
      int perr_before;
      events_before = parity_events;
      perr_before = u_target.perr_seen;
      windows_before = window_clocks;
      u_target.bad_read_parity = 1;
      u_core.request(PM_MEM_READ, 32'h8000_0300, 4'b1111, 32'h0);
      u_core.request(PM_MEM_WRITE, 32'h8000_0330, 4'b1111, 32'h0330_0330);
      complete(done);
      u_target.bad_read_parity = 0;
      complete(done);
      repeat (8) @(posedge clk);
      check(u_target.perr_seen == perr_before + 1, "own PERR# after bad read parity");
      check(parity_events == events_before + 1, $sformatf("own PERR# before a write: %0d parity events", parity_events - events_before));
      check(window_clocks == windows_before + 1, "one window for the write behind the read");
    end
    check(u_bus.perr_window_clocks > 0, "PERR# output enable checked in the window");

    // Completions wait for inbound space
    $display("pci_master_tb: full inbound FIFO");
    u_core.drain = 0;
    for (int i = 0; i < 9; i++) begin
      u_core.request(PM_MEM_WRITE, 32'h8000_0100 + 32'(4 * i), 4'b1111, 32'(i));
    end
    repeat (200) @(posedge clk);
    check(u_core.inbound.size() + u_core.returning.size() == 8, "eight completions fill the FIFO");
    check(u_core.pm_fifo.size() == 1, "ninth request still waits");
    u_core.drain = 1;
    repeat (60) @(posedge clk);
    check(u_core.pm_fifo.size() == 0, "all nine requests done");
    check(u_target.space[{3'b011, 1'b0, 32'h8000_0120}] == 32'd8, "ninth write on the bus");

    // Nothing starts while the core is down, and the first request after it runs
    $display("pci_master_tb: core down");
    claimed_before = u_target.claimed;
    core_down = 1'b1;
    u_core.request(PM_MEM_WRITE, 32'h8000_0200, 4'b1111, 32'h1);
    repeat (20) @(posedge clk);
    check(u_target.claimed == claimed_before, "no cycle while the core is down");
    core_down = 1'b0;
    access(PM_MEM_WRITE, 32'h8000_0204, 4'b1111, 32'h2, done);
    check(!done.error && u_target.space[{3'b011, 1'b0, 32'h8000_0204}] == 32'h2, "write after the core is back");

    // PCI resets around the PERR# window
    repeat (4) @(posedge clk);
    reset_in_window(32'h8000_0400, 0, "reset inside the PERR# window, released before k + 2");
    reset_in_window(32'h8000_0410, 3, "reset across the PERR# window, write waiting at the release");
    perr_through_reset(32'h8000_0420, 4);
    perr_through_reset(32'h8000_0430, 1);

    repeat (10) @(posedge clk);
    check(u_target.errors == 0, $sformatf("target model errors: %0d", u_target.errors));
    check(u_bus.errors == 0, $sformatf("bus errors: %0d", u_bus.errors));
    $display("pci_master_tb: perr_window high in %0d clocks, matching the pins in each of %0d clocks",
             window_clocks, edge_count);

    if (failures == 0) begin
      $display("PASS pci_master_tb: %0d checks", checks);
    end else begin
      $display("FAIL pci_master_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
