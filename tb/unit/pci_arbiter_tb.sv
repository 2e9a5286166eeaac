// PCI arbiter unit bench

module pci_arbiter_tb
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
  logic [4:0] master0_drives;
  logic [4:0] master1_drives;
  logic [2:0] target_drives;

  int checks = 0;
  int failures = 0;
  int owners[$];
  logic [2:0] grant_q = 3'b000;
  logic idle_q = 1'b1;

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
    .req_n(req_n[0]),
    .gnt_n(gnt_n[0]),
    .drives(master0_drives)
  );

  pci_unit_master u_master1 (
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
    .req_n(req_n[1]),
    .gnt_n(gnt_n[1]),
    .drives(master1_drives)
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

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, message);
    end
  endtask

  // Grants: one at a time, and a clock with none between two owners
  always @(posedge clk) begin
    logic [2:0] grant;
    grant = {u_bus.bridge_gnt, ~gnt_n};
    if (rst_n) begin
      if ($countones(grant) > 1) begin
        failures++;
        $display("%t ERROR two grants at once: %b", $realtime, grant);
      end
      if (grant_q != 3'b000 && grant != 3'b000 && grant != grant_q) begin
        failures++;
        $display("%t ERROR grant moved from %b to %b without a free clock", $realtime, grant_q, grant);
      end
    end
    grant_q <= grant;
  end

  // Owner of each address phase
  always @(posedge clk) begin
    if (rst_n && frame_n === 1'b0 && idle_q) begin
      if (dut_frame_oe) begin
        owners.push_back(2);
      end else if (master0_drives[3]) begin
        owners.push_back(0);
      end else if (master1_drives[3]) begin
        owners.push_back(1);
      end else begin
        failures++;
        $display("%t ERROR address phase of no known master", $realtime);
      end
    end
    idle_q <= frame_n !== 1'b0 && irdy_n !== 1'b0;
  end

  // Two drivers on one line in the middle of a clock
  always @(negedge clk) begin
    logic [4:0] dut_drives;
    dut_drives = {dut_irdy_oe, dut_frame_oe, dut_par_oe, dut_cbe_oe, |dut_ad_oe};
    if (|(dut_drives & master0_drives) || |(dut_drives & master1_drives) || |(master0_drives & master1_drives)) begin
      failures++;
      $display("%t ERROR two masters drive one line", $realtime);
    end
  end

  // Each external master writes single words to the target model
  task automatic run_master(int id, int count);
    for (int i = 0; i < count; i++) begin
      bit [31:0] word[$];
      word.push_back(32'(id * 256 + i));
      if (id == 0) begin
        u_master0.write(32'h9000_0000 + 32'(16 * i), word, 4'b0111, 4'h0, 20);
      end else begin
        u_master1.write(32'ha000_0000 + 32'(16 * i), word, 4'b0111, 4'h0, 20);
      end
    end
  endtask

  function automatic int tally(int owner, int from, int count);
    int n = 0;
    for (int i = from; i < from + count && i < owners.size(); i++) begin
      if (owners[i] == owner) begin
        n++;
      end
    end
    return n;
  endfunction

  initial begin
    #(3ms);
    $display("FAIL pci_arbiter_tb: watchdog");
    $finish;
  end

  initial begin
    int mark;

    #100 rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Parked on the bridge with no request
    $display("pci_arbiter_tb: parking");
    check(u_bus.bridge_gnt && gnt_n == 2'b11, "grant parked on the bridge");
    check(dut_ad_oe == 32'hffff_ffff && dut_cbe_oe && dut_par_oe, "parked bridge drives AD, C/BE# and PAR");

    // Three requesters at once
    $display("pci_arbiter_tb: three requesters");
    mark = owners.size();
    for (int i = 0; i < 8; i++) begin
      u_core.request(PM_MEM_WRITE, 32'h8000_0000 + 32'(16 * i), 4'b1111, 32'(512 + i));
    end
    fork
      run_master(0, 8);
      run_master(1, 8);
    join
    repeat (40) @(posedge clk);
    check(owners.size() - mark == 24, $sformatf("%0d address phases for 24 accesses", owners.size() - mark));
    begin
      string order = "";
      for (int i = mark; i < owners.size(); i++) begin
        order = {order, $sformatf("%0d", owners[i])};
      end
      $display("pci_arbiter_tb: owner order %s (2 is the bridge)", order);
    end
    for (int owner = 0; owner < 3; owner++) begin
      check(tally(owner, mark, 12) >= 3, $sformatf("requester %0d has %0d of the first 12 cycles", owner, tally(owner, mark, 12)));
    end
    begin
      int repeats = 0;
      for (int i = mark + 1; i < mark + 12; i++) begin
        repeats += int'(owners[i] == owners[i - 1]);
      end
      check(repeats == 0, $sformatf("%0d back-to-back repeats while all three wait", repeats));
    end
    for (int i = 0; i < 8; i++) begin
      check(u_target.space[{3'b011, 1'b0, 32'h8000_0000 + 32'(16 * i)}] == 32'(512 + i), "bridge write");
      check(u_target.space[{3'b011, 1'b0, 32'h9000_0000 + 32'(16 * i)}] == 32'(i), "master 0 write");
      check(u_target.space[{3'b011, 1'b0, 32'ha000_0000 + 32'(16 * i)}] == 32'(256 + i), "master 1 write");
    end

    // Back to the bridge when the requests end
    check(u_bus.bridge_gnt && gnt_n == 2'b11, "parked on the bridge again");

    // One requester alone keeps the bus
    $display("pci_arbiter_tb: one requester");
    mark = owners.size();
    run_master(1, 4);
    repeat (10) @(posedge clk);
    check(tally(1, mark, 4) == 4, "master 1 alone gets every cycle");

    // The arbiter keeps working while the core is down
    $display("pci_arbiter_tb: core down");
    core_down = 1'b1;
    mark = owners.size();
    fork
      run_master(0, 3);
      run_master(1, 3);
    join
    core_down = 1'b0;
    check(owners.size() - mark == 6, "external masters run while the core is down");

    check(u_master0.errors == 0 && u_master1.errors == 0, "master model errors");
    check(u_target.errors == 0, $sformatf("target model errors: %0d", u_target.errors));

    if (failures == 0) begin
      $display("PASS pci_arbiter_tb: %0d checks", checks);
    end else begin
      $display("FAIL pci_arbiter_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
