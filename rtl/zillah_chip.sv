// Zillah-HBMC chip with its pad ring

module zillah_chip (
  input  wire core_clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire pci_clk,
  input  wire pci_rst_n,
  inout  wire [31:0] pci_ad,
  inout  wire [3:0] pci_cbe_n,
  inout  wire pci_par,
  inout  wire pci_frame_n,
  inout  wire pci_irdy_n,
  inout  wire pci_trdy_n,
  inout  wire pci_devsel_n,
  inout  wire pci_stop_n,
  inout  wire pci_perr_n,
  input  wire [1:0] pci_req_n,
  output wire [1:0] pci_gnt_n,
  output wire sd_clk,
  output wire sd_ras_n,
  output wire sd_cas_n,
  output wire sd_we_n,
  output wire [1:0] sd_ba,
  output wire [11:0] sd_a,
  output wire [1:0] sd_dqm,
  inout  wire [15:0] sd_dq
);

  // core side of the pads
  logic core_clk_core;
  logic rst_n_core;
  logic test_mode_core;
  logic pci_clk_core;
  logic pci_rst_n_core;
  logic [31:0] pci_ad_in;
  logic [31:0] pci_ad_out;
  logic [31:0] pci_ad_oe;
  logic [3:0] pci_cbe_n_in;
  logic [3:0] pci_cbe_n_out;
  logic pci_cbe_n_oe;
  logic pci_par_in;
  logic pci_par_out;
  logic pci_par_oe;
  logic pci_frame_n_in;
  logic pci_frame_n_out;
  logic pci_frame_n_oe;
  logic pci_irdy_n_in;
  logic pci_irdy_n_out;
  logic pci_irdy_n_oe;
  logic pci_trdy_n_in;
  logic pci_trdy_n_out;
  logic pci_trdy_n_oe;
  logic pci_devsel_n_in;
  logic pci_devsel_n_out;
  logic pci_devsel_n_oe;
  logic pci_stop_n_in;
  logic pci_stop_n_out;
  logic pci_stop_n_oe;
  logic pci_perr_n_in;
  logic pci_perr_n_out;
  logic pci_perr_n_oe;
  logic [1:0] pci_req_n_core;
  logic [1:0] pci_gnt_n_core;
  logic sd_clk_core;
  logic sd_ras_n_core;
  logic sd_cas_n_core;
  logic sd_we_n_core;
  logic [1:0] sd_ba_core;
  logic [11:0] sd_a_core;
  logic [1:0] sd_dqm_core;
  logic [15:0] sd_dq_in;
  logic [15:0] sd_dq_out;
  logic [15:0] sd_dq_oe;

  // signal pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_pci_clk (
    .pad(pci_clk),
    .p2c(pci_clk_core)
  );

  sg13g2_IOPadIn u_pad_pci_rst_n (
    .pad(pci_rst_n),
    .p2c(pci_rst_n_core)
  );

  for (genvar i = 0; i < 32; i++) begin : gen_pci_ad
    sg13g2_IOPadInOut16mA u_pad (
      .pad(pci_ad[i]),
      .c2p(pci_ad_out[i]),
      .c2p_en(pci_ad_oe[i]),
      .p2c(pci_ad_in[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : gen_pci_cbe_n
    sg13g2_IOPadInOut16mA u_pad (
      .pad(pci_cbe_n[i]),
      .c2p(pci_cbe_n_out[i]),
      .c2p_en(pci_cbe_n_oe),
      .p2c(pci_cbe_n_in[i])
    );
  end

  sg13g2_IOPadInOut16mA u_pad_pci_par (
    .pad(pci_par),
    .c2p(pci_par_out),
    .c2p_en(pci_par_oe),
    .p2c(pci_par_in)
  );

  sg13g2_IOPadInOut16mA u_pad_pci_frame_n (
    .pad(pci_frame_n),
    .c2p(pci_frame_n_out),
    .c2p_en(pci_frame_n_oe),
    .p2c(pci_frame_n_in)
  );

  sg13g2_IOPadInOut16mA u_pad_pci_irdy_n (
    .pad(pci_irdy_n),
    .c2p(pci_irdy_n_out),
    .c2p_en(pci_irdy_n_oe),
    .p2c(pci_irdy_n_in)
  );

  sg13g2_IOPadInOut16mA u_pad_pci_trdy_n (
    .pad(pci_trdy_n),
    .c2p(pci_trdy_n_out),
    .c2p_en(pci_trdy_n_oe),
    .p2c(pci_trdy_n_in)
  );

  sg13g2_IOPadInOut16mA u_pad_pci_devsel_n (
    .pad(pci_devsel_n),
    .c2p(pci_devsel_n_out),
    .c2p_en(pci_devsel_n_oe),
    .p2c(pci_devsel_n_in)
  );

  sg13g2_IOPadInOut16mA u_pad_pci_stop_n (
    .pad(pci_stop_n),
    .c2p(pci_stop_n_out),
    .c2p_en(pci_stop_n_oe),
    .p2c(pci_stop_n_in)
  );

  sg13g2_IOPadInOut16mA u_pad_pci_perr_n (
    .pad(pci_perr_n),
    .c2p(pci_perr_n_out),
    .c2p_en(pci_perr_n_oe),
    .p2c(pci_perr_n_in)
  );

  for (genvar i = 0; i < 2; i++) begin : gen_pci_req_n
    sg13g2_IOPadIn u_pad (
      .pad(pci_req_n[i]),
      .p2c(pci_req_n_core[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : gen_pci_gnt_n
    sg13g2_IOPadOut16mA u_pad (
      .pad(pci_gnt_n[i]),
      .c2p(pci_gnt_n_core[i])
    );
  end

  sg13g2_IOPadOut16mA u_pad_sd_clk (
    .pad(sd_clk),
    .c2p(sd_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_sd_ras_n (
    .pad(sd_ras_n),
    .c2p(sd_ras_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_sd_cas_n (
    .pad(sd_cas_n),
    .c2p(sd_cas_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_sd_we_n (
    .pad(sd_we_n),
    .c2p(sd_we_n_core)
  );

  for (genvar i = 0; i < 2; i++) begin : gen_sd_ba
    sg13g2_IOPadOut16mA u_pad (
      .pad(sd_ba[i]),
      .c2p(sd_ba_core[i])
    );
  end

  for (genvar i = 0; i < 12; i++) begin : gen_sd_a
    sg13g2_IOPadOut16mA u_pad (
      .pad(sd_a[i]),
      .c2p(sd_a_core[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : gen_sd_dqm
    sg13g2_IOPadOut16mA u_pad (
      .pad(sd_dqm[i]),
      .c2p(sd_dqm_core[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : gen_sd_dq
    sg13g2_IOPadInOut16mA u_pad (
      .pad(sd_dq[i]),
      .c2p(sd_dq_out[i]),
      .c2p_en(sd_dq_oe[i]),
      .p2c(sd_dq_in[i])
    );
  end

  // supply pads, one core pair on each edge and an I/O pair on west and east
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  zillah_core u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .pci_clk(pci_clk_core),
    .pci_rst_n(pci_rst_n_core),
    .pci_ad_in(pci_ad_in),
    .pci_ad_out(pci_ad_out),
    .pci_ad_oe(pci_ad_oe),
    .pci_cbe_n_in(pci_cbe_n_in),
    .pci_cbe_n_out(pci_cbe_n_out),
    .pci_cbe_n_oe(pci_cbe_n_oe),
    .pci_par_in(pci_par_in),
    .pci_par_out(pci_par_out),
    .pci_par_oe(pci_par_oe),
    .pci_frame_n_in(pci_frame_n_in),
    .pci_frame_n_out(pci_frame_n_out),
    .pci_frame_n_oe(pci_frame_n_oe),
    .pci_irdy_n_in(pci_irdy_n_in),
    .pci_irdy_n_out(pci_irdy_n_out),
    .pci_irdy_n_oe(pci_irdy_n_oe),
    .pci_trdy_n_in(pci_trdy_n_in),
    .pci_trdy_n_out(pci_trdy_n_out),
    .pci_trdy_n_oe(pci_trdy_n_oe),
    .pci_devsel_n_in(pci_devsel_n_in),
    .pci_devsel_n_out(pci_devsel_n_out),
    .pci_devsel_n_oe(pci_devsel_n_oe),
    .pci_stop_n_in(pci_stop_n_in),
    .pci_stop_n_out(pci_stop_n_out),
    .pci_stop_n_oe(pci_stop_n_oe),
    .pci_perr_n_in(pci_perr_n_in),
    .pci_perr_n_out(pci_perr_n_out),
    .pci_perr_n_oe(pci_perr_n_oe),
    .pci_req_n(pci_req_n_core),
    .pci_gnt_n(pci_gnt_n_core),
    .sd_clk(sd_clk_core),
    .sd_ras_n(sd_ras_n_core),
    .sd_cas_n(sd_cas_n_core),
    .sd_we_n(sd_we_n_core),
    .sd_ba(sd_ba_core),
    .sd_a(sd_a_core),
    .sd_dqm(sd_dqm_core),
    .sd_dq_in(sd_dq_in),
    .sd_dq_out(sd_dq_out),
    .sd_dq_oe(sd_dq_oe)
  );

endmodule
