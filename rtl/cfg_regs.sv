// Configuration registers

module cfg_regs
  import zillah_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // AHB-Lite slave with write strobes
  input  logic hsel,
  input  logic [11:2] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [31:0] hwdata,
  input  logic [3:0] hwstrb,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,

  // controls and status
  output logic cpu_run,
  input  logic cpu_halted,
  output logic bist_reg_start,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic evt_parity,
  input  logic evt_discard,
  input  logic master_abort,
  output sd_timing_t sd_timing,
  output logic [31:0] cfg_addr
);

  localparam logic [31:0] ID_VALUE = 32'h5A48_0002;
  localparam logic [27:0] TIMING_RESET = 28'h522_5322;
  localparam logic [11:0] REFRESH_RESET = 12'h409;

  // register selects, one bit each
  localparam int SEL_ID = 0;
  localparam int SEL_CONTROL = 1;
  localparam int SEL_STATUS = 2;
  localparam int SEL_CFG_ADDR = 3;
  localparam int SEL_SCRATCH = 4;
  localparam int SEL_TIMING = 5;
  localparam int SEL_REFRESH = 6;

  logic accept;
  logic [6:0] select_next;
  logic [6:0] select;
  logic phase_write;
  logic read_wait;
  logic [31:0] read_next;

  logic master_abort_flag;
  logic parity_flag;
  logic discard_flag;
  logic [31:0] scratch;
  logic [27:0] timing;
  logic [11:0] refresh;
  logic [3:0] cfg_addr_write;
  logic [3:0] scratch_write;
  logic [3:0] timing_write;
  logic [1:0] refresh_write;
  logic status_write;
  logic control_write;
  logic running;

  assign accept = hsel & htrans[1] & hready;

  // Clock the gated lanes until the first cycle after reset, so that a
  // simulation that starts in reset without a falling reset edge loads their reset values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // decode the address phase
  always_comb begin
    select_next = '0;
    case (haddr)
      10'h000: select_next[SEL_ID] = 1'b1;
      10'h001: select_next[SEL_CONTROL] = 1'b1;
      10'h002: select_next[SEL_STATUS] = 1'b1;
      10'h003: select_next[SEL_CFG_ADDR] = 1'b1;
      10'h005: select_next[SEL_SCRATCH] = 1'b1;
      10'h008: select_next[SEL_TIMING] = 1'b1;
      10'h009: select_next[SEL_REFRESH] = 1'b1;
      default: select_next = '0;
    endcase
  end

  // hold the data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      phase_write <= 1'b0;
    end else if (hready) begin
      select <= accept ? select_next : '0;
      phase_write <= accept & hwrite;
    end
  end

  // Reads take one wait state so that hrdata leaves a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
    end else begin
      read_wait <= accept & ~hwrite;
    end
  end

  assign hreadyout = ~read_wait;

  // select the read data
  always_comb begin
    read_next = '0;
    if (select[SEL_ID]) begin
      read_next = ID_VALUE;
    end
    if (select[SEL_CONTROL]) begin
      read_next[0] = cpu_run;
    end
    if (select[SEL_STATUS]) begin
      read_next[5:0] = {bist_fail, bist_done, discard_flag, parity_flag, master_abort_flag, cpu_halted};
    end
    if (select[SEL_CFG_ADDR]) begin
      read_next = cfg_addr;
    end
    if (select[SEL_SCRATCH]) begin
      read_next = scratch;
    end
    if (select[SEL_TIMING]) begin
      read_next[27:0] = timing;
    end
    if (select[SEL_REFRESH]) begin
      read_next[11:0] = refresh;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (read_wait) begin
      hrdata <= read_next;
    end
  end

  // decode the write strobes
  assign control_write = phase_write & select[SEL_CONTROL] & hwstrb[0];
  assign status_write = phase_write & select[SEL_STATUS] & hwstrb[0];
  assign cfg_addr_write = {4{phase_write & select[SEL_CFG_ADDR]}} & hwstrb;
  assign scratch_write = {4{phase_write & select[SEL_SCRATCH]}} & hwstrb;
  assign timing_write = {4{phase_write & select[SEL_TIMING]}} & hwstrb;
  assign refresh_write = {2{phase_write & select[SEL_REFRESH]}} & hwstrb[1:0];

  // control bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpu_run <= 1'b0;
      bist_reg_start <= 1'b0;
    end else begin
      if (control_write) begin
        cpu_run <= hwdata[0];
      end
      bist_reg_start <= control_write & hwdata[1];
    end
  end

  // Status events win over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_abort_flag <= 1'b0;
      parity_flag <= 1'b0;
      discard_flag <= 1'b0;
    end else begin
      master_abort_flag <= master_abort | (master_abort_flag & ~(status_write & hwdata[1]));
      parity_flag <= evt_parity | (parity_flag & ~(status_write & hwdata[2]));
      discard_flag <= evt_discard | (discard_flag & ~(status_write & hwdata[3]));
    end
  end

  // byte lanes of the wide registers, each on its own gated clock
  for (genvar b = 0; b < 4; b++) begin : g_lane
    localparam int TIMING_WIDTH = (b == 3) ? 4 : 8;
    logic cfg_addr_clk;
    logic scratch_clk;
    logic timing_clk;
    logic [7:0] cfg_addr_lane;
    logic [7:0] scratch_lane;
    logic [TIMING_WIDTH-1:0] timing_lane;

    clock_gate u_cfg_addr_gate (
      .clk(clk),
      .enable(cfg_addr_write[b] | ~running),
      .test_enable(test_mode),
      .gclk(cfg_addr_clk)
    );

    clock_gate u_scratch_gate (
      .clk(clk),
      .enable(scratch_write[b] | ~running),
      .test_enable(test_mode),
      .gclk(scratch_clk)
    );

    clock_gate u_timing_gate (
      .clk(clk),
      .enable(timing_write[b] | ~running),
      .test_enable(test_mode),
      .gclk(timing_clk)
    );

    // The gates are transparent in test mode, so each lane also checks its strobe.
    always_ff @(posedge cfg_addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_addr_lane <= '0;
      end else if (cfg_addr_write[b]) begin
        cfg_addr_lane <= hwdata[8*b+:8];
      end
    end

    always_ff @(posedge scratch_clk or negedge rst_n) begin
      if (!rst_n) begin
        scratch_lane <= '0;
      end else if (scratch_write[b]) begin
        scratch_lane <= hwdata[8*b+:8];
      end
    end

    always_ff @(posedge timing_clk or negedge rst_n) begin
      if (!rst_n) begin
        timing_lane <= TIMING_RESET[8*b+:TIMING_WIDTH];
      end else if (timing_write[b]) begin
        timing_lane <= hwdata[8*b+:TIMING_WIDTH];
      end
    end

    assign cfg_addr[8*b+:8] = cfg_addr_lane;
    assign scratch[8*b+:8] = scratch_lane;
    assign timing[8*b+:TIMING_WIDTH] = timing_lane;
  end

  for (genvar b = 0; b < 2; b++) begin : g_refresh_lane
    localparam int REFRESH_WIDTH = (b == 1) ? 4 : 8;
    logic refresh_clk;
    logic [REFRESH_WIDTH-1:0] refresh_lane;

    clock_gate u_refresh_gate (
      .clk(clk),
      .enable(refresh_write[b] | ~running),
      .test_enable(test_mode),
      .gclk(refresh_clk)
    );

    always_ff @(posedge refresh_clk or negedge rst_n) begin
      if (!rst_n) begin
        refresh_lane <= REFRESH_RESET[8*b+:REFRESH_WIDTH];
      end else if (refresh_write[b]) begin
        refresh_lane <= hwdata[8*b+:REFRESH_WIDTH];
      end
    end

    assign refresh[8*b+:REFRESH_WIDTH] = refresh_lane;
  end

  assign sd_timing.t_rcd = timing[3:0];
  assign sd_timing.t_rp = timing[7:4];
  assign sd_timing.t_ras = timing[11:8];
  assign sd_timing.t_rc = timing[15:12];
  assign sd_timing.t_wr = timing[19:16];
  assign sd_timing.t_rrd = timing[23:20];
  assign sd_timing.t_rfc = timing[27:24];
  assign sd_timing.t_refi = refresh[11:0];

endmodule
