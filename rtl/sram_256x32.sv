// SRAM wrapper, 256x32

module sram_256x32 (
  input  logic clk,
  input  logic test_mode,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [7:0] addr,
  input  logic [31:0] din,
  input  logic [31:0] bit_mask,
  output logic [31:0] dout,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_din
);

  logic gclk;
  logic read_q;
  logic [31:0] macro_dout;

  // gate the macro clock on any access
  clock_gate u_gate (
    .clk(clk),
    .enable(men | (bist_en & bist_men)),
    .test_enable(test_mode),
    .gclk(gclk)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(gclk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bit_mask),
    .A_BIST_CLK(gclk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}})
  );

  // register the output beside the macro, since its clock-to-output takes most of a cycle
  always_ff @(posedge clk) begin
    read_q <= (men & ren) | (bist_en & bist_men & bist_ren);
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      dout <= macro_dout;
    end
  end

endmodule
