// PCI pad register unit bench

module pci_io_tb
  import zillah_pkg::*;
;

  logic clk = 1'b0;
  logic logic_rst_n = 1'b0;
  logic pad_rst_n = 1'b0;
  logic test_mode = 1'b0;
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
  logic [1:0] tester_req = 2'b11;
  logic tester_req_on = 1'b0;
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
  logic [7:0] scan_out = 8'h00;
  logic bist_pin_start;
  logic bist_done = 1'b0;
  logic bist_fail = 1'b0;
  logic [31:0] dut_ad_oe;
  logic dut_cbe_oe;
  logic dut_par_oe;
  logic dut_frame_oe;
  logic dut_irdy_oe;
  logic dut_target_oe;
  logic [7:0] tester_ad = 8'h00;
  logic tester_drives = 1'b0;
  logic [4:0] master_drives;
  logic [2:0] target_drives;

  int checks = 0;
  int failures = 0;

  always #15 clk = !clk;

  // tester on the scan inputs and the request pins
  assign ad[7:0] = tester_drives ? tester_ad : 8'hzz;
  assign req_n = tester_req_on ? tester_req : {1'b1, master_req_n};

  pci_unit_bus u_bus (
    .clk(clk),
    .logic_rst_n(logic_rst_n),
    .pad_rst_n(pad_rst_n),
    .test_mode(test_mode),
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
    .scan_out(scan_out),
    .bist_pin_start(bist_pin_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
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
    .core_down(1'b0)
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

  // Count parity events while the PCI logic runs
  int parity_events = 0;

  always @(posedge clk) begin
    if (logic_rst_n && evt_parity) begin
      parity_events++;
    end
  end

  // Pull the reset pin low 22 ns after the next edge that completes a last
  // data phase, or that samples an address phase. Only the pad reset
  // follows the pin at once, and the reset handshake resets the PCI logic
  // later.
  task automatic pin_after_edge(bit address);
    bit frame_before;
    frame_before = 1'b1;
    forever begin
      @(u_master.sampled);
      if (address ? u_master.s_frame === 1'b0 && frame_before
                  : u_master.s_frame === 1'b1 && u_master.s_irdy === 1'b0 && u_master.s_trdy === 1'b0) begin
        break;
      end
      frame_before = u_master.s_frame === 1'b1;
    end
    #22 pad_rst_n = 1'b0;
  endtask

  // End the pin's reset as the handshake does: the logic reset, then the pads
  task automatic end_pin_reset();
    repeat (4) @(posedge clk);
    @(negedge clk) logic_rst_n = 1'b0;
    @(negedge clk);
    logic_rst_n = 1'b1;
    pad_rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  function automatic bit all_off();
    return dut_ad_oe == 32'h0 && !dut_cbe_oe && !dut_par_oe && !dut_frame_oe && !dut_irdy_oe
        && !dut_target_oe && !u_bus.perr_n_oe;
  endfunction

  initial begin
    #(1ms);
    $display("FAIL pci_io_tb: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] ad_then;
    logic [3:0] cbe_then;
    int transferred;
    bit [31:0] got[$];

    // Enables stay off while the reset pin is low
    $display("pci_io_tb: reset");
    #100;
    check(all_off(), "every enable off in reset");
    pad_rst_n = 1'b1;
    logic_rst_n = 1'b1;
    repeat (6) @(posedge clk);

    // PAR one clock after the parked AD and C/BE#
    $display("pci_io_tb: parity of the parked bus");
    check(dut_ad_oe == 32'hffff_ffff && dut_cbe_oe, "bridge parked");
    @(posedge clk);
    ad_then = ad;
    cbe_then = cbe_n;
    @(posedge clk);
    #1 check(dut_par_oe && par === ^{ad_then, cbe_then}, "PAR covers the AD and C/BE# of the clock before");

    // Inputs reach the units only at the next edge
    $display("pci_io_tb: registered inputs");
    @(negedge clk);
    tester_req_on = 1'b1;
    tester_req = 2'b10;
    #1 check(u_bus.bus_req_n == 2'b11, "REQ# not seen before the edge");
    @(posedge clk);
    #1 check(u_bus.bus_req_n == 2'b10, "REQ# seen after the edge");
    check(!scan_en && !bist_pin_start, "no scan enable or memory test start in functional mode");
    tester_req = 2'b01;
    #1 check(!scan_en && !bist_pin_start, "REQ# high gives no scan enable or memory test start in functional mode");
    tester_req = 2'b11;
    @(posedge clk);
    tester_req_on = 1'b0;
    repeat (8) @(posedge clk);

    // The reset pin turns every enable off at once, between edges
    $display("pci_io_tb: reset pin in the middle of a clock");
    fork
      begin
        bit [31:0] words[$];
        for (int i = 0; i < 8; i++) begin
          words.push_back(32'(i));
        end
        u_master.write(32'h0000_0400, words, 4'b0111, 4'h0, 1);
      end
      begin
        wait (dut_target_oe);
        repeat (2) @(posedge clk);
        #7;
        check(dut_target_oe && !trdy_n, "target drives TRDY# during the burst");
        pad_rst_n = 1'b0;
        #1 check(all_off(), "enables off 1 ns after the reset pin");
      end
    join_any
    disable fork;
    u_master.release_bus();
    repeat (2) @(posedge clk);
    #7 check(all_off(), "enables stay off");
    pad_rst_n = 1'b1;
    logic_rst_n = 1'b0;
    @(posedge clk);
    #1 logic_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Test mode: the pads carry scan and memory test
    $display("pci_io_tb: test mode");
    test_mode = 1'b1;
    #1;
    check(dut_ad_oe == 32'h0000_ff00, $sformatf("only AD[15:8] driven in test mode, enables %h", dut_ad_oe));
    check(!dut_cbe_oe && !dut_par_oe && !dut_frame_oe && !dut_irdy_oe && !dut_target_oe && !u_bus.perr_n_oe,
          "every other enable off in test mode");
    tester_drives = 1'b1;
    tester_req_on = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tester_ad = 8'(8'h5a ^ (i * 37));
      scan_out = 8'(8'hc3 + i * 11);
      tester_req = 2'(i);
      bist_done = i[0];
      bist_fail = i[1];
      #3;
      check(scan_in == tester_ad, "AD[7:0] reach the scan inputs without a register");
      check(ad[15:8] === scan_out, "scan outputs on AD[15:8]");
      check(scan_en == req_n[0] && bist_pin_start == req_n[1], "REQ# pins give scan enable and memory test start");
      check(gnt_n == {bist_fail, bist_done}, "GNT# pins give memory test done and failed");
      @(posedge clk);
    end
    tester_drives = 1'b0;
    tester_req = 2'b11;
    test_mode = 1'b0;
    @(posedge clk);
    tester_req_on = 1'b0;
    repeat (6) @(posedge clk);
    check(dut_ad_oe == 32'hffff_ffff, "functional again and parked");

    // PAR is floated at the reset pin's fall, so a check of the PAR that
    // follows the fall must not set PARITY_ERROR. Each case drives a wrong
    // PAR where a floated line would be seen.
    $display("pci_io_tb: no parity check after the reset pin falls");

    // Read data of the bridge's master
    u_target.space[{3'b011, 1'b0, 30'h2000_0040, 2'b00}] = 32'h0000_0000;
    u_target.bad_read_parity = 1;
    u_target.perr_checks = 0;
    parity_events = 0;
    u_core.request(PM_MEM_READ, 32'h8000_0100, 4'hf, 32'h0);
    pin_after_edge(1'b0);
    repeat (4) @(posedge clk);
    check(parity_events == 0, $sformatf("read data of the bridge's master: %0d parity events", parity_events));
    end_pin_reset();
    u_target.bad_read_parity = 0;
    u_target.perr_checks = 1;
    u_core.pm_fifo.delete();

    // Write data into the target
    parity_events = 0;
    u_master.bad_data_phase = 3;
    fork
      begin
        bit [31:0] words[$];
        for (int i = 0; i < 4; i++) begin
          words.push_back(32'h0f0f_0000 + 32'(i));
        end
        u_master.attempt(32'h0000_0200, 4'b0111, 4, words, 4'h0, transferred, got);
      end
      pin_after_edge(1'b0);
    join
    u_master.bad_data_phase = -1;
    // Drop the master model's PERR# expectation, which the reset voids
    u_master.expected_perr.delete();
    repeat (4) @(posedge clk);
    check(parity_events == 0 && u_master.perr_seen == 0,
          $sformatf("write data into the target: %0d parity events, PERR# %0d times", parity_events, u_master.perr_seen));
    end_pin_reset();

    // Address phase
    parity_events = 0;
    u_master.bad_address_parity = 1;
    fork
      u_master.attempt(32'h0000_0300, 4'b0111, 1, '{32'h2468_ace0}, 4'h0, transferred, got);
      pin_after_edge(1'b1);
    join
    u_master.bad_address_parity = 0;
    repeat (4) @(posedge clk);
    check(parity_events == 0, $sformatf("address phase: %0d parity events", parity_events));
    end_pin_reset();

    // With the pin high the same bad PAR is reported
    u_master.bad_data_phase = 0;
    u_master.write(32'h0000_0200, '{32'h0f0f_0000}, 4'b0111, 4'h0, 1);
    u_master.bad_data_phase = -1;
    repeat (4) @(posedge clk);
    check(parity_events == 1 && u_master.perr_seen == 1,
          $sformatf("bad write data with the pin high: %0d parity events, PERR# %0d times", parity_events,
                    u_master.perr_seen));
    repeat (8) @(posedge clk);

    // A posted write in the first clocks after the reset
    $display("pci_io_tb: access after reset");
    u_master.attempt(32'h0000_0100, 4'b0111, 1, '{32'h1357_9bdf}, 4'h0, transferred, got);
    check(transferred == 1, "write accepted");
    repeat (20) @(posedge clk);
    check(u_core.memory[22'h40] == 32'h1357_9bdf, "posted word reaches the core");
    check(u_master.errors == 0, $sformatf("master model errors: %0d", u_master.errors));

    if (failures == 0) begin
      $display("PASS pci_io_tb: %0d checks", checks);
    end else begin
      $display("FAIL pci_io_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
