// PCI master turnaround bench

module pci_turnaround_tb
  import zillah_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire [31:0] ad;
  wire [3:0] cbe_n;
  wire par;
  wire frame_n;
  wire irdy_n;
  wire trdy_n;
  wire devsel_n;
  wire stop_n;
  wire perr_n;
  logic master_req_n;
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
  logic perr_window;
  logic [4:0] master_drives;
  logic [2:0] target_drives;

  int checks = 0;
  int failures = 0;

  always #15 clk = !clk;

  pci_unit_bus u_bus (
    .clk(clk),
    .logic_rst_n(rst_n),
    .pad_rst_n(rst_n),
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
    .req_n({1'b1, master_req_n}),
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
    .core_down(1'b0)
  );

  // master 0, which takes the bus from the bridge
  pci_unit_master u_master0 (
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
    .req_n(master_req_n),
    .gnt_n(gnt_n[0]),
    .drives(master_drives)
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

  // set early read data, and leave master 0's cycles plain
  initial begin
    u_target.early_read_data = 1;
    u_target.plain_base = 33'h0_9000_0000;
  end

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 40) begin
        $display("%t FAIL %s", $realtime, message);
      end
    end
  endtask

  // the ending of the case being run, for the coverage counts
  typedef enum int {
    CASE_DATA,
    CASE_DISCONNECT,
    CASE_RETRY,
    CASE_TARGET_ABORT,
    CASE_MASTER_ABORT,
    CASE_OTHER
  } case_kind_t;

  localparam int CASE_KINDS = 6;
  string case_name[CASE_KINDS] = '{"data", "disconnect", "retry", "target abort", "master abort", "other"};
  case_kind_t case_kind = CASE_OTHER;
  int transactions[CASE_KINDS] = '{0, 0, 0, 0, 0, 0};
  int grant_removed[CASE_KINDS] = '{0, 0, 0, 0, 0, 0};
  int quick_takeover[CASE_KINDS] = '{0, 0, 0, 0, 0, 0};
  int parked_ends[CASE_KINDS] = '{0, 0, 0, 0, 0, 0};
  int kind_failures[CASE_KINDS] = '{0, 0, 0, 0, 0, 0};

  // ------------------------------------------------------------------
  // Every line passes one clock with no driver between two agents, and
  // never has two drivers. Judged in the middle of each clock from the
  // output enables of the bridge and of both models.

  localparam int LINES = 6;
  string line_name[LINES] = '{"AD", "C/BE#", "PAR", "FRAME#", "IRDY#", "TRDY#, DEVSEL# and STOP#"};
  string agent_name[4] = '{"nobody", "the bridge", "the target", "master 0"};
  int line_driver[LINES] = '{0, 0, 0, 0, 0, 0};
  int line_misses[LINES] = '{0, 0, 0, 0, 0, 0};
  int contentions = 0;
  int missed_turnarounds = 0;

  always @(negedge clk) begin
    bit bridge_drives[LINES];
    bit target_line[LINES];
    bit master_line[LINES];
    int driver;

    bridge_drives = '{|dut_ad_oe, dut_cbe_oe, dut_par_oe, dut_frame_oe, dut_irdy_oe, dut_target_oe};
    target_line = '{target_drives[0], 1'b0, target_drives[1], 1'b0, 1'b0, target_drives[2]};
    master_line = '{master_drives[0], master_drives[1], master_drives[2], master_drives[3], master_drives[4], 1'b0};
    for (int line = 0; line < LINES; line++) begin
      driver = bridge_drives[line] ? 1 : target_line[line] ? 2 : master_line[line] ? 3 : 0;
      if (rst_n) begin
        checks++;
        if (int'(bridge_drives[line]) + int'(target_line[line]) + int'(master_line[line]) > 1) begin
          contentions++;
          failures++;
          $display("%t FAIL two agents drive %s", $realtime, line_name[line]);
        end else if (driver != 0 && line_driver[line] != 0 && driver != line_driver[line]) begin
          missed_turnarounds++;
          line_misses[line]++;
          kind_failures[case_kind]++;
          failures++;
          if (missed_turnarounds < 20) begin
            $display("%t FAIL no turnaround on %s: %s drove it in the clock before, %s drives it now",
                     $realtime, line_name[line], agent_name[line_driver[line]], agent_name[driver]);
          end
        end
      end
      line_driver[line] = driver;
    end
  end

  // ------------------------------------------------------------------
  // The bridge's own enables, clock by clock, against the bus at the pads.
  // Clock n runs from edge n to edge n + 1. For each transaction that the
  // bridge starts, with its address phase at edge a and its last data phase
  // at edge k (the last edge with IRDY# asserted):
  //   clocks a to k - 1: IRDY# asserted, C/BE# driven, AD driven for a write only
  //   clock a: FRAME# driven high, then released
  //   clock k: IRDY# driven high, FRAME#, AD and C/BE# released
  //   clock k + 1: IRDY# released, PAR released
  // AD, C/BE# and PAR may stay driven only while the bridge holds its
  // grant, parked. Edge k itself must be the first edge with IRDY# and
  // TRDY# or STOP# asserted, or the edge after the master abort.

  typedef struct {
    bit ad;
    bit ad_mixed;
    bit cbe;
    bit par;
    bit frame;
    logic frame_value;
    bit irdy;
    logic irdy_value;
    bit grant;
    bit master_frame;
  } clock_view_t;

  typedef struct {
    logic frame;
    logic irdy;
    logic trdy;
    logic stop;
    logic devsel;
    logic [3:0] cbe;
  } edge_view_t;

  clock_view_t clock_view[longint];
  edge_view_t edge_view[longint];
  longint edge_count = 0;

  int enable_failures = 0;

  task automatic enable_check(bit condition, longint clock_number, string message);
    checks++;
    if (!condition) begin
      enable_failures++;
      kind_failures[case_kind]++;
      failures++;
      if (enable_failures < 40) begin
        $display("%t FAIL bridge enables in clock %0d: %s", $realtime, clock_number, message);
      end
    end
  endtask

  always @(negedge clk) begin
    clock_view_t view;
    view.ad = |dut_ad_oe;
    view.ad_mixed = |dut_ad_oe && !(&dut_ad_oe);
    view.cbe = dut_cbe_oe;
    view.par = dut_par_oe;
    view.frame = dut_frame_oe;
    view.frame_value = frame_n;
    view.irdy = dut_irdy_oe;
    view.irdy_value = irdy_n;
    view.grant = u_bus.bridge_gnt;
    view.master_frame = master_drives[3];
    clock_view[edge_count] = view;
  end

  function automatic bit phase_completes(longint edge_number);
    edge_view_t view;
    view = edge_view[edge_number];
    return view.irdy === 1'b0 && (view.trdy === 1'b0 || view.stop === 1'b0);
  endfunction

  task automatic judge_transaction(longint address_edge, longint last_edge, bit write);
    longint first_end;
    bit claimed;
    bit parked;

    transactions[case_kind]++;
    enable_check(!clock_view[address_edge - 1].ad_mixed && clock_view[address_edge - 1].ad
                 && clock_view[address_edge - 1].cbe && clock_view[address_edge - 1].frame,
                 address_edge - 1, "address phase not driven");

    // the end of the data phase as the pads show it
    first_end = -1;
    claimed = 0;
    for (longint e = address_edge + 1; e <= last_edge; e++) begin
      if (first_end < 0 && phase_completes(e)) begin
        first_end = e;
      end
      if (edge_view[e].devsel === 1'b0 && e <= address_edge + 4) begin
        claimed = 1;
      end
    end
    if (first_end >= 0) begin
      check(last_edge == first_end,
            $sformatf("IRDY# asserted until edge %0d, the data phase completed at edge %0d", last_edge, first_end));
    end else begin
      check(!claimed && last_edge == address_edge + 5,
            $sformatf("IRDY# asserted until edge %0d without TRDY# or STOP#, address phase at %0d",
                      last_edge, address_edge));
    end

    // the data phase
    for (longint n = address_edge; n < last_edge; n++) begin
      enable_check(clock_view[n].irdy && clock_view[n].irdy_value === 1'b0, n,
                   $sformatf("IRDY# not asserted before the last data phase at edge %0d", last_edge));
      enable_check(clock_view[n].cbe, n, $sformatf("C/BE# released before the last data phase at edge %0d", last_edge));
      enable_check(!clock_view[n].ad_mixed && clock_view[n].ad == write, n,
                   $sformatf("AD %s in the data phase of a %s", clock_view[n].ad ? "driven" : "released",
                             write ? "write" : "read"));
      enable_check(clock_view[n].par == (write || n == address_edge), n,
                   $sformatf("PAR %s in the data phase of a %s", clock_view[n].par ? "driven" : "released",
                             write ? "write" : "read"));
      if (n == address_edge) begin
        enable_check(clock_view[n].frame && clock_view[n].frame_value === 1'b1, n, "FRAME# not driven high after the address phase");
      end else begin
        enable_check(!clock_view[n].frame, n, "FRAME# driven after its clock high");
      end
    end

    // the clock after the last data phase
    parked = clock_view[last_edge].grant;
    enable_check(clock_view[last_edge].irdy && clock_view[last_edge].irdy_value === 1'b1, last_edge,
                 $sformatf("IRDY# not driven high after the last data phase at edge %0d", last_edge));
    enable_check(!clock_view[last_edge].frame, last_edge, "FRAME# driven after the last data phase");
    enable_check(clock_view[last_edge].par == write, last_edge,
                 $sformatf("PAR %s after the last data phase of a %s", clock_view[last_edge].par ? "driven" : "released",
                           write ? "write" : "read"));
    enable_check(parked || !clock_view[last_edge].ad && !clock_view[last_edge].cbe, last_edge,
                 $sformatf("AD %0d and C/BE# %0d driven after the last data phase at edge %0d, grant removed",
                           clock_view[last_edge].ad, clock_view[last_edge].cbe, last_edge));
    if (parked) begin
      parked_ends[case_kind]++;
    end else begin
      grant_removed[case_kind]++;
    end
  endtask

  // the clock after the turnaround clock, with IRDY# and PAR released
  task automatic judge_release(longint last_edge);
    enable_check(!clock_view[last_edge + 1].irdy, last_edge + 1,
                 $sformatf("IRDY# driven two clocks after the last data phase at edge %0d", last_edge));
    enable_check(clock_view[last_edge].grant || !clock_view[last_edge + 1].par, last_edge + 1,
                 $sformatf("PAR driven two clocks after the last data phase at edge %0d, grant removed", last_edge));
    if (!clock_view[last_edge].grant && clock_view[last_edge + 1].master_frame) begin
      quick_takeover[case_kind]++;
    end
  endtask

  always @(posedge clk) begin
    edge_view_t view;
    edge_count++;
    view.frame = frame_n;
    view.irdy = irdy_n;
    view.trdy = trdy_n;
    view.stop = stop_n;
    view.devsel = devsel_n;
    view.cbe = cbe_n;
    edge_view[edge_count] = view;
  end

  longint address_edge = -1;
  longint release_edge = -1;
  bit cycle_write = 0;

  always @(posedge clk) begin
    longint e;
    #1;
    e = edge_count;
    if (!rst_n || e < 3) begin
      address_edge = -1;
      release_edge = -1;
    end else begin
      if (release_edge >= 0 && e == release_edge + 2) begin
        judge_release(release_edge);
        release_edge = -1;
      end
      if (address_edge < 0 && edge_view[e].frame === 1'b0 && edge_view[e - 1].frame === 1'b1
          && edge_view[e - 1].irdy === 1'b1 && clock_view[e - 1].frame) begin
        address_edge = e;
        cycle_write = edge_view[e].cbe[0];
      end else if (address_edge >= 0 && e - 1 > address_edge && edge_view[e].irdy === 1'b1
                   && edge_view[e - 1].irdy === 1'b0) begin
        judge_transaction(address_edge, e - 1, cycle_write);
        release_edge = e - 1;
        address_edge = -1;
      end
    end
  end

  // ------------------------------------------------------------------
  // cases

  // Wait for the completion of the next request
  task automatic complete(output in_msg_t done);
    int start;
    int waited = 0;
    start = u_core.received.size();
    while (u_core.received.size() == start && waited < 600) begin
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

  int case_count = 0;

  // One bridge access, with master 0 asking for the bus after the given
  // number of clocks (none when negative), for a burst of its own
  task automatic bridge_case(case_kind_t kind, pm_kind_t request, int decode, int waits, int master_delay);
    in_msg_t done;
    bit [31:0] addr;
    bit [31:0] bus_addr;
    bit io;
    bit [31:0] data;
    bit [3:0] bytes;
    bit write;
    int logged;
    int master_words;
    string what;

    write = request[0];
    io = request inside {PM_IO_READ, PM_IO_WRITE};
    case_count++;
    addr = kind == CASE_MASTER_ABORT ? 32'h1000_0000 + 32'(16 * case_count)
         : io ? 32'h4000_0000 + 32'(16 * case_count[11:0]) + 32'(case_count % 4)
         : 32'h8000_0000 + 32'(16 * case_count);
    bus_addr = io ? {16'h0000, addr[15:0]} : addr;
    bytes = io ? 4'b0001 << addr[1:0] : 4'b1111;
    data = 32'h5a00_0000 ^ 32'(case_count);
    master_words = 1 + (master_delay & 3);
    what = $sformatf("%s, %s, decode %0d, %0d wait states, master 0 %s", case_name[kind], request.name(),
                     decode, waits, master_delay < 0 ? "idle" : $sformatf("after %0d clocks", master_delay));

    u_target.decode_delay = decode - 1;
    u_target.wait_states = waits;
    u_target.disconnect_next = kind == CASE_DISCONNECT;
    u_target.abort_next = kind == CASE_TARGET_ABORT;
    u_target.retries_left = kind == CASE_RETRY ? 1 : 0;
    if (!write) begin
      u_target.space[u_target.key(io ? 4'b0010 : 4'b0110, bus_addr)] = data;
    end
    logged = u_target.log.size();
    case_kind = kind;

    fork
      begin
        u_core.request(request, addr, bytes, data);
        complete(done);
      end
      begin
        if (master_delay >= 0) begin
          bit [31:0] words[$];
          bit [31:0] got[$];
          repeat (master_delay) @(posedge clk);
          if (master_delay % 2 == 0) begin
            for (int i = 0; i < master_words; i++) begin
              words.push_back(32'h9000_0000 ^ 32'(case_count * 8 + i));
            end
            u_master0.write(32'h9000_0000 + 32'(64 * case_count), words, 4'b0111, 4'h0, 4);
          end else begin
            u_master0.read(32'h9000_0000 + 32'(64 * case_count), 4'b1100, master_words, got, 4);
            check(got.size() == master_words, $sformatf("%s: master 0 read %0d words", what, got.size()));
          end
        end
      end
    join
    repeat (6) @(posedge clk);
    case_kind = CASE_OTHER;

    // what the access returned and what the target saw
    check(done.kind == IN_MASTER_DONE, $sformatf("%s: completion kind", what));
    if (kind == CASE_MASTER_ABORT || kind == CASE_TARGET_ABORT) begin
      check(done.error && (write || done.data == 32'hffff_ffff), $sformatf("%s: error completion", what));
    end else begin
      check(!done.error, $sformatf("%s: completion without error", what));
      if (write) begin
        check(u_target.space[u_target.key(io ? 4'b0010 : 4'b0110, bus_addr)] == data,
              $sformatf("%s: write data at the target", what));
      end else begin
        check(done.data == data, $sformatf("%s: read data %h, expected %h", what, done.data, data));
      end
      begin
        int found = 0;
        for (int i = logged; i < u_target.log.size(); i++) begin
          found += int'(u_target.log[i].address == bus_addr && u_target.log[i].enables == ~bytes);
        end
        check(found == 1, $sformatf("%s: %0d data phases at the target with its address and byte enables", what, found));
      end
    end
  endtask

  initial begin
    #(40ms);
    $display("FAIL pci_turnaround_tb: watchdog");
    $finish;
  end

  initial begin
    case_kind_t kinds[5] = '{CASE_DATA, CASE_DISCONNECT, CASE_RETRY, CASE_TARGET_ABORT, CASE_MASTER_ABORT};
    pm_kind_t requests[2] = '{PM_MEM_READ, PM_MEM_WRITE};

    #100 rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Every ending, read and write, each decode speed and a range of wait
    // states, with the bridge parked or master 0 asking for the bus at
    // each point of the bridge's cycle
    foreach (kinds[i]) begin
      $display("pci_turnaround_tb: %s", case_name[kinds[i]]);
      foreach (requests[j]) begin
        for (int decode = 0; decode < 4; decode++) begin
          for (int waits = 0; waits < 5; waits++) begin
            for (int master_delay = -1; master_delay < 8; master_delay++) begin
              if (kinds[i] != CASE_MASTER_ABORT || decode == 0 && waits == 0) begin
                bridge_case(kinds[i], requests[j], decode, waits, master_delay);
              end
            end
          end
        end
      end
    end

    // I/O cycles the same way, fewer of them
    $display("pci_turnaround_tb: I/O");
    for (int waits = 0; waits < 3; waits++) begin
      for (int master_delay = -1; master_delay < 6; master_delay++) begin
        bridge_case(CASE_DATA, PM_IO_READ, 1, waits, master_delay);
        bridge_case(CASE_DATA, PM_IO_WRITE, 1, waits, master_delay);
      end
    end

    // Requests queued back to back, with master 0 between them
    $display("pci_turnaround_tb: back to back");
    for (int master_delay = -1; master_delay < 8; master_delay++) begin
      in_msg_t done;
      u_target.decode_delay = 0;
      u_target.wait_states = master_delay & 1;
      u_target.disconnect_next = 0;
      u_target.abort_next = 0;
      u_target.retries_left = 0;
      case_kind = CASE_DATA;
      fork
        begin
          u_core.request(PM_MEM_WRITE, 32'h8800_0000 + 32'(64 * (master_delay + 1)), 4'b1111, 32'h0101_0101);
          u_core.request(PM_MEM_READ, 32'h8800_0000 + 32'(64 * (master_delay + 1)), 4'b1111, 32'h0);
          u_core.request(PM_MEM_WRITE, 32'h8800_0004 + 32'(64 * (master_delay + 1)), 4'b0011, 32'h0202_0202);
          complete(done);
          complete(done);
          check(!done.error && done.data == 32'h0101_0101, $sformatf("back to back read returned %h", done.data));
          complete(done);
        end
        begin
          if (master_delay >= 0) begin
            bit [31:0] words[$];
            repeat (master_delay) @(posedge clk);
            words = '{32'h1, 32'h2, 32'h3};
            u_master0.write(32'h9800_0000 + 32'(64 * master_delay), words, 4'b0111, 4'h0, 4);
          end
        end
      join
      repeat (6) @(posedge clk);
      case_kind = CASE_OTHER;
    end

    repeat (10) @(posedge clk);

    // Every ending reached with the grant taken away in its last data
    // phase and master 0 on the bus in the first clock it may drive
    $display("pci_turnaround_tb: ending, transactions, parked, grant removed, master 0 at once, failed checks");
    for (int kind = 0; kind < CASE_KINDS; kind++) begin
      $display("pci_turnaround_tb:   %-12s %5d %5d %5d %5d %5d", case_name[kind], transactions[kind], parked_ends[kind],
               grant_removed[kind], quick_takeover[kind], kind_failures[kind]);
    end
    for (int kind = 0; kind < CASE_KINDS - 1; kind++) begin
      check(parked_ends[kind] > 0, $sformatf("%s: no transaction ended parked", case_name[kind]));
      check(grant_removed[kind] > 0, $sformatf("%s: no grant removed in the last data phase", case_name[kind]));
      check(quick_takeover[kind] > 0, $sformatf("%s: master 0 never took the bus at once", case_name[kind]));
    end
    check(evt_discard == 1'b0, "no discard");
    check(u_master0.errors == 0, $sformatf("master 0 model errors: %0d", u_master0.errors));
    check(u_target.errors == 0, $sformatf("target model errors: %0d", u_target.errors));
    check(u_bus.errors == 0, $sformatf("bus errors: %0d", u_bus.errors));
    check(parity_events == 0, $sformatf("%0d parity events", parity_events));
    $display("pci_turnaround_tb: %0d bridge cases, %0d enable failures, %0d missed turnarounds, %0d contentions",
             case_count, enable_failures, missed_turnarounds, contentions);
    for (int line = 0; line < LINES; line++) begin
      $display("pci_turnaround_tb:   %0d missed turnarounds on %s", line_misses[line], line_name[line]);
    end

    if (failures == 0) begin
      $display("PASS pci_turnaround_tb: %0d checks", checks);
    end else begin
      $display("FAIL pci_turnaround_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  int parity_events = 0;

  always @(posedge clk) begin
    if (rst_n && evt_parity === 1'b1) begin
      parity_events++;
    end
  end

endmodule
