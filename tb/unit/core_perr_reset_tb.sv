// PERR# across a PCI reset in the core

module core_perr_reset_tb;

  // Core clock of the 150 MHz grade, PCI clock at 33.33 MHz
  logic core_clk = 1'b0;
  logic pci_clk = 1'b0;

  always #3.3335 core_clk = !core_clk;
  always #15 pci_clk = !pci_clk;

  logic rst_n = 1'b0;
  logic pci_rst_n = 1'b0;
  logic pci_perr_n_in = 1'b1;

  logic [31:0] pci_ad_out;
  logic [31:0] pci_ad_oe;
  logic [3:0] pci_cbe_n_out;
  logic pci_cbe_n_oe;
  logic pci_par_out;
  logic pci_par_oe;
  logic pci_frame_n_out;
  logic pci_frame_n_oe;
  logic pci_irdy_n_out;
  logic pci_irdy_n_oe;
  logic pci_trdy_n_out;
  logic pci_trdy_n_oe;
  logic pci_devsel_n_out;
  logic pci_devsel_n_oe;
  logic pci_stop_n_out;
  logic pci_stop_n_oe;
  logic pci_perr_n_out;
  logic pci_perr_n_oe;
  logic [1:0] pci_gnt_n;
  logic sd_clk;
  logic sd_ras_n;
  logic sd_cas_n;
  logic sd_we_n;
  logic [1:0] sd_ba;
  logic [11:0] sd_a;
  logic [1:0] sd_dqm;
  logic [15:0] sd_dq_out;
  logic [15:0] sd_dq_oe;

  int checks = 0;
  int failures = 0;

  // The bus stays idle with even parity, so only PERR# can raise an event
  zillah_core u_core (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .pci_clk(pci_clk),
    .pci_rst_n(pci_rst_n),
    .pci_ad_in(32'h0000_0000),
    .pci_ad_out(pci_ad_out),
    .pci_ad_oe(pci_ad_oe),
    .pci_cbe_n_in(4'hf),
    .pci_cbe_n_out(pci_cbe_n_out),
    .pci_cbe_n_oe(pci_cbe_n_oe),
    .pci_par_in(1'b0),
    .pci_par_out(pci_par_out),
    .pci_par_oe(pci_par_oe),
    .pci_frame_n_in(1'b1),
    .pci_frame_n_out(pci_frame_n_out),
    .pci_frame_n_oe(pci_frame_n_oe),
    .pci_irdy_n_in(1'b1),
    .pci_irdy_n_out(pci_irdy_n_out),
    .pci_irdy_n_oe(pci_irdy_n_oe),
    .pci_trdy_n_in(1'b1),
    .pci_trdy_n_out(pci_trdy_n_out),
    .pci_trdy_n_oe(pci_trdy_n_oe),
    .pci_devsel_n_in(1'b1),
    .pci_devsel_n_out(pci_devsel_n_out),
    .pci_devsel_n_oe(pci_devsel_n_oe),
    .pci_stop_n_in(1'b1),
    .pci_stop_n_out(pci_stop_n_out),
    .pci_stop_n_oe(pci_stop_n_oe),
    .pci_perr_n_in(pci_perr_n_in),
    .pci_perr_n_out(pci_perr_n_out),
    .pci_perr_n_oe(pci_perr_n_oe),
    .pci_req_n(2'b11),
    .pci_gnt_n(pci_gnt_n),
    .sd_clk(sd_clk),
    .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n),
    .sd_ba(sd_ba),
    .sd_a(sd_a),
    .sd_dqm(sd_dqm),
    .sd_dq_in(16'h0000),
    .sd_dq_out(sd_dq_out),
    .sd_dq_oe(sd_dq_oe)
  );

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  // Count the parity events that reach STATUS
  int parity_events = 0;

  always @(posedge core_clk) begin
    if (u_core.rst_n && u_core.evt_parity) begin
      parity_events++;
    end
  end

  // Wait until both domains run, neither side is stopped and the pads drive
  task automatic settle();
    wait (u_core.core_rst_n && u_core.pci_logic_rst_n && u_core.pci_pad_rst_n && !u_core.core_down && !u_core.pci_down
          && !u_core.core_fifo_clear && !u_core.pci_fifo_clear);
    repeat (20) @(posedge pci_clk);
  endtask

  // Assert PERR# in the master's window at the second PCI edge from now,
  // the edge k+2 of a data phase that completed at k. With pin_fall the
  // pin falls 22 ns after edge k+1 and is low at k+2.
  task automatic perr_at_edge(bit pin_fall, output bit window_seen);
    @(posedge pci_clk);
    #1;
    force u_core.pci_master_perr_window = 1'b1;
    pci_perr_n_in = 1'b0;
    if (pin_fall) begin
      #21;
      pci_rst_n = 1'b0;
    end
    @(posedge pci_clk);
    window_seen = u_core.pci_master_perr_window === 1'b1 && pci_perr_n_in === 1'b0;
    #1;
    release u_core.pci_master_perr_window;
    pci_perr_n_in = 1'b1;
  endtask

  initial begin
    bit window_seen;

    // Power up with both pins low
    $display("core_perr_reset_tb: reset of both pins");
    repeat (4) @(posedge pci_clk);
    rst_n = 1'b1;
    pci_rst_n = 1'b1;
    settle();
    check(u_core.u_cfg_regs.parity_flag === 1'b0 && parity_events == 0,
          $sformatf("PARITY_ERROR after power-up: flag %b, %0d events", u_core.u_cfg_regs.parity_flag, parity_events));

    // PERR# sampled with the pin already low sets nothing
    $display("core_perr_reset_tb: PERR# at the edge after pci_rst_n falls");
    perr_at_edge(1'b1, window_seen);
    check(window_seen, "PERR# window not asserted at the edge");
    repeat (10) @(posedge pci_clk);
    pci_rst_n = 1'b1;
    settle();
    repeat (10) @(posedge core_clk);
    check(u_core.u_cfg_regs.parity_flag === 1'b0 && parity_events == 0,
          $sformatf("PERR# with pci_rst_n low: PARITY_ERROR %b, %0d parity events", u_core.u_cfg_regs.parity_flag,
                    parity_events));

    // PERR# with the pin high sets the flag
    $display("core_perr_reset_tb: PERR# with pci_rst_n high");
    parity_events = 0;
    perr_at_edge(1'b0, window_seen);
    check(window_seen, "PERR# window not asserted at the edge");
    repeat (10) @(posedge pci_clk);
    check(u_core.u_cfg_regs.parity_flag === 1'b1 && parity_events == 1,
          $sformatf("PERR# with pci_rst_n high: PARITY_ERROR %b, %0d parity events", u_core.u_cfg_regs.parity_flag,
                    parity_events));

    if (failures == 0) begin
      $display("PASS core_perr_reset_tb: %0d checks", checks);
    end else begin
      $display("FAIL core_perr_reset_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("FAIL core_perr_reset_tb: watchdog");
    $finish;
  end

endmodule
