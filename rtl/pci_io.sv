// PCI pad registers

module pci_io (
  input  logic clk,
  input  logic rst_n,
  input  logic pad_rst_n,
  input  logic test_mode,

  // pads
  input  logic [31:0] pci_ad_in,
  output logic [31:0] pci_ad_out,
  output logic [31:0] pci_ad_oe,
  input  logic [3:0] pci_cbe_n_in,
  output logic [3:0] pci_cbe_n_out,
  output logic pci_cbe_n_oe,
  input  logic pci_par_in,
  output logic pci_par_out,
  output logic pci_par_oe,
  input  logic pci_frame_n_in,
  output logic pci_frame_n_out,
  output logic pci_frame_n_oe,
  input  logic pci_irdy_n_in,
  output logic pci_irdy_n_out,
  output logic pci_irdy_n_oe,
  input  logic pci_trdy_n_in,
  output logic pci_trdy_n_out,
  output logic pci_trdy_n_oe,
  input  logic pci_devsel_n_in,
  output logic pci_devsel_n_out,
  output logic pci_devsel_n_oe,
  input  logic pci_stop_n_in,
  output logic pci_stop_n_out,
  output logic pci_stop_n_oe,
  output logic pci_perr_n_out,
  output logic pci_perr_n_oe,
  input  logic [1:0] pci_req_n,
  output logic [1:0] pci_gnt_n,

  // bus as sampled at the last edge
  output logic [31:0] bus_ad,
  output logic [3:0] bus_cbe_n,
  output logic bus_frame_n,
  output logic bus_irdy_n,
  output logic bus_trdy_n,
  output logic bus_devsel_n,
  output logic bus_stop_n,
  output logic [1:0] bus_req_n,
  output logic bus_address,
  output logic parity_error,
  output logic data_parity_error,

  // target drive, for the next edge
  input  logic target_ad_load,
  input  logic [31:0] target_ad,
  input  logic target_ad_drive,
  input  logic target_trdy_n,
  input  logic target_devsel_n,
  input  logic target_stop_n,
  input  logic target_drive,

  // master drive, for the next edge
  input  logic master_ad_load,
  input  logic [31:0] master_ad,
  input  logic master_ad_drive,
  input  logic [3:0] master_cbe_n,
  input  logic master_cbe_drive,
  input  logic master_frame_n,
  input  logic master_frame_drive,
  input  logic master_irdy_n,
  input  logic master_irdy_drive,

  // data phase accepted at the last edge, to be checked against PAR
  input  logic data_check,

  // arbiter
  input  logic [1:0] gnt_n_next,
  output logic [1:0] gnt_n_now,

  // test use of the pads
  output logic [7:0] scan_in,
  output logic scan_en,
  input  logic [7:0] scan_out,
  output logic bist_pin_start,
  input  logic bist_done,
  input  logic bist_fail
);

  logic ad_load;
  logic ad_clk;
  logic [31:0] ad_q;
  logic [31:0] ad_oe_q;
  logic [3:0] cbe_n_q;
  logic cbe_oe_q;
  logic par_q;
  logic par_oe_q;
  logic frame_n_q;
  logic frame_oe_q;
  logic irdy_n_q;
  logic irdy_oe_q;
  logic trdy_n_q;
  logic trdy_oe_q;
  logic devsel_n_q;
  logic devsel_oe_q;
  logic stop_n_q;
  logic stop_oe_q;
  logic perr_n_q;
  logic perr_oe_q;
  logic [1:0] gnt_n_q;
  logic ad_parity;
  logic cbe_parity;
  logic bus_parity_q;
  logic bus_frame_n_q;
  logic bus_par;
  logic perr_now;

  // Sample every input pad
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ad <= '0;
      bus_cbe_n <= '1;
      bus_par <= 1'b0;
      bus_frame_n <= 1'b1;
      bus_irdy_n <= 1'b1;
      bus_trdy_n <= 1'b1;
      bus_devsel_n <= 1'b1;
      bus_stop_n <= 1'b1;
      bus_req_n <= '1;
    end else begin
      bus_ad <= pci_ad_in;
      bus_cbe_n <= pci_cbe_n_in;
      bus_par <= pci_par_in;
      bus_frame_n <= pci_frame_n_in;
      bus_irdy_n <= pci_irdy_n_in;
      bus_trdy_n <= pci_trdy_n_in;
      bus_devsel_n <= pci_devsel_n_in;
      bus_stop_n <= pci_stop_n_in;
      bus_req_n <= pci_req_n;
    end
  end

  // Check the parity of the previous clock against PAR now
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_parity_q <= 1'b0;
      bus_frame_n_q <= 1'b1;
    end else begin
      bus_parity_q <= ^{bus_ad, bus_cbe_n};
      bus_frame_n_q <= bus_frame_n;
    end
  end

  // Check no parity while the reset pin is low. Every agent floats PAR at
  // its fall, and the PCI logic is reset only after the reset handshake.
  assign parity_error = pad_rst_n && (bus_parity_q != bus_par);

  // Find address phases, where FRAME# is asserted after a clock without
  // it. IRDY# may still be asserted in that clock, because a master may
  // follow the last data phase of a write with a fast back-to-back address.
  assign bus_address = !bus_frame_n && bus_frame_n_q;

  // PAR arrives one clock after its data and PERR# is due one clock after
  // that, so the PAR pad goes straight into the PERR# register through a
  // few gates, as FRAME#, IRDY#, TRDY# and STOP# go into the target's and
  // the master's drives. It keeps the setup budget of the input registers.
  assign perr_now = data_check && pad_rst_n && (^{bus_ad, bus_cbe_n} != pci_par_in);
  assign data_parity_error = !perr_n_q;

  // Load the address and data register only when a unit changes it
  assign ad_load = target_ad_load || master_ad_load;

  clock_gate u_ad_gate (
    .clk(clk),
    .enable(ad_load),
    .test_enable(test_mode),
    .gclk(ad_clk)
  );

  always_ff @(posedge ad_clk or negedge rst_n) begin
    if (!rst_n) begin
      ad_q <= '0;
    end else if (target_ad_load) begin
      ad_q <= target_ad;
    end else begin
      ad_q <= master_ad;
    end
  end

  // Drive the remaining signals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cbe_n_q <= '1;
      frame_n_q <= 1'b1;
      irdy_n_q <= 1'b1;
      trdy_n_q <= 1'b1;
      devsel_n_q <= 1'b1;
      stop_n_q <= 1'b1;
      perr_n_q <= 1'b1;
      par_q <= 1'b0;
    end else begin
      cbe_n_q <= master_cbe_n;
      frame_n_q <= master_frame_n;
      irdy_n_q <= master_irdy_n;
      trdy_n_q <= target_trdy_n;
      devsel_n_q <= target_devsel_n;
      stop_n_q <= target_stop_n;
      perr_n_q <= !perr_now;
      par_q <= ad_parity ^ cbe_parity;
    end
  end

  // GNT# has no enable, so its register takes the pin reset like the
  // enables and every grant is off as soon as RST# falls.
  always_ff @(posedge clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      gnt_n_q <= '1;
    end else begin
      gnt_n_q <= gnt_n_next;
    end
  end

  // A target read takes C/BE# from the pads, since read phases may
  // complete on consecutive clocks with new byte enables each. Their parity
  // is joined last, so that the pads meet only three gates before PAR.
  assign ad_parity = ^ad_q;
  assign cbe_parity = cbe_oe_q ? ^cbe_n_q : ^pci_cbe_n_in;

  // Output enables, cleared by the reset pin alone
  always_ff @(posedge clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      ad_oe_q <= '0;
      cbe_oe_q <= 1'b0;
      par_oe_q <= 1'b0;
      frame_oe_q <= 1'b0;
      irdy_oe_q <= 1'b0;
      trdy_oe_q <= 1'b0;
      devsel_oe_q <= 1'b0;
      stop_oe_q <= 1'b0;
      perr_oe_q <= 1'b0;
    end else begin
      ad_oe_q <= {32{target_ad_drive || master_ad_drive}};
      cbe_oe_q <= master_cbe_drive;
      par_oe_q <= ad_oe_q[0];
      frame_oe_q <= master_frame_drive;
      irdy_oe_q <= master_irdy_drive;
      trdy_oe_q <= target_drive;
      devsel_oe_q <= target_drive;
      stop_oe_q <= target_drive;
      perr_oe_q <= perr_now || !perr_n_q;
    end
  end

  // The enables are gated after their registers, not before, because in
  // test mode those registers shift scan data. The gate input is static in
  // functional mode.
  assign pci_ad_oe = test_mode ? 32'h0000_ff00 : ad_oe_q;
  assign pci_cbe_n_oe = cbe_oe_q && !test_mode;
  assign pci_par_oe = par_oe_q && !test_mode;
  assign pci_frame_n_oe = frame_oe_q && !test_mode;
  assign pci_irdy_n_oe = irdy_oe_q && !test_mode;
  assign pci_trdy_n_oe = trdy_oe_q && !test_mode;
  assign pci_devsel_n_oe = devsel_oe_q && !test_mode;
  assign pci_stop_n_oe = stop_oe_q && !test_mode;
  assign pci_perr_n_oe = perr_oe_q && !test_mode;

  // Output values. In test mode ten pads take the scan outputs and the
  // memory test flags past their registers, which then shift scan data.
  assign pci_ad_out[31:16] = ad_q[31:16];
  assign pci_ad_out[7:0] = ad_q[7:0];

  // Select with mux cells, so that case analysis on test_mode cuts the
  // unselected input in every mode
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_scan_out_mux
    test_mux u_mux (
      .functional(ad_q[bit_index + 8]),
      .test(scan_out[bit_index]),
      .test_mode(test_mode),
      .selected(pci_ad_out[bit_index + 8])
    );
  end

  assign pci_cbe_n_out = cbe_n_q;
  assign pci_par_out = par_q;
  assign pci_frame_n_out = frame_n_q;
  assign pci_irdy_n_out = irdy_n_q;
  assign pci_trdy_n_out = trdy_n_q;
  assign pci_devsel_n_out = devsel_n_q;
  assign pci_stop_n_out = stop_n_q;
  assign pci_perr_n_out = perr_n_q;

  test_mux u_gnt0_mux (
    .functional(gnt_n_q[0]),
    .test(bist_done),
    .test_mode(test_mode),
    .selected(pci_gnt_n[0])
  );

  test_mux u_gnt1_mux (
    .functional(gnt_n_q[1]),
    .test(bist_fail),
    .test_mode(test_mode),
    .selected(pci_gnt_n[1])
  );

  assign gnt_n_now = gnt_n_q;

  // Test functions of the pads
  assign scan_in = pci_ad_in[7:0];
  assign scan_en = test_mode && pci_req_n[0];
  assign bist_pin_start = test_mode && pci_req_n[1];

endmodule
