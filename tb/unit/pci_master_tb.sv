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

  initial begin
    in_msg_t done;
    int claimed_before;
    int pops_before;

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

    repeat (10) @(posedge clk);
    check(u_target.errors == 0, $sformatf("target model errors: %0d", u_target.errors));
    check(u_bus.errors == 0, $sformatf("inbound port errors: %0d", u_bus.errors));

    if (failures == 0) begin
      $display("PASS pci_master_tb: %0d checks", checks);
    end else begin
      $display("FAIL pci_master_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
