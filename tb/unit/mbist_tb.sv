// Memory test unit bench

module mbist_tb
  import zillah_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_start = 1'b0;
  bist_cmd_t bist_cmd;
  logic [2:0][63:0] ic_dout;
  logic [2:0][63:0] dc_dout;
  logic [3:0][31:0] bank_dout;
  logic [63:0] raw_dout [10];
  logic done;
  logic fail;
  logic stuck_bit = 1'b0;
  int cycles = 0;

  always #3.75 clk = !clk;

  mbist dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .reg_start(reg_start),
    .pin_start(1'b0),
    .bist_cmd(bist_cmd),
    .ic_dout(ic_dout),
    .dc_dout(dc_dout),
    .bank_dout(bank_dout),
    .done(done),
    .fail(fail)
  );

  // Six 64-bit SRAMs, as in the caches
  for (genvar i = 0; i < 6; i++) begin : gen_wide
    if (i == 2 || i == 5) begin : gen_tags
      sram_64x64 u_sram (
        .clk(clk), .test_mode(1'b0),
        .men(1'b0), .wen(1'b0), .ren(1'b0), .addr('0), .din('0), .bit_mask('0),
        .dout(raw_dout[i]),
        .bist_en(bist_cmd.select[i]), .bist_men(bist_cmd.men), .bist_wen(bist_cmd.wen),
        .bist_ren(bist_cmd.ren), .bist_addr(bist_cmd.addr[5:0]), .bist_din(bist_cmd.din)
      );
    end else begin : gen_ways
      sram_256x64 u_sram (
        .clk(clk), .test_mode(1'b0),
        .men(1'b0), .wen(1'b0), .ren(1'b0), .addr('0), .din('0), .bit_mask('0),
        .dout(raw_dout[i]),
        .bist_en(bist_cmd.select[i]), .bist_men(bist_cmd.men), .bist_wen(bist_cmd.wen),
        .bist_ren(bist_cmd.ren), .bist_addr(bist_cmd.addr), .bist_din(bist_cmd.din)
      );
    end
  end

  // Four 32-bit buffer banks
  for (genvar i = 6; i < 10; i++) begin : gen_banks
    logic [31:0] bank_raw;
    sram_256x32 u_sram (
      .clk(clk), .test_mode(1'b0),
      .men(1'b0), .wen(1'b0), .ren(1'b0), .addr('0), .din('0), .bit_mask('0),
      .dout(bank_raw),
      .bist_en(bist_cmd.select[i]), .bist_men(bist_cmd.men), .bist_wen(bist_cmd.wen),
      .bist_ren(bist_cmd.ren), .bist_addr(bist_cmd.addr), .bist_din(bist_cmd.din[31:0])
    );
    assign raw_dout[i] = {32'd0, bank_raw};
  end

  // Plant a stuck-at-one bit in bank 2 when asked, to see the test fail
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      ic_dout[i] = raw_dout[i];
      dc_dout[i] = raw_dout[i + 3];
    end
    for (int i = 0; i < 4; i++) begin
      bank_dout[i] = raw_dout[i + 6][31:0];
    end
    if (stuck_bit) begin
      bank_dout[2][17] = 1'b1;
    end
  end

  initial begin
    if ($test$plusargs("stuck")) begin
      stuck_bit = 1'b1;
    end
    $display("mbist_tb: stuck bit %0d", stuck_bit);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    reg_start <= 1'b1;
    @(posedge clk);
    reg_start <= 1'b0;
    while (!done && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    $display("mbist_tb: done %0d fail %0d after %0d cycles", done, fail, cycles);
    if (!done) begin
      $display("FAIL: the test did not finish");
    end else if (fail != stuck_bit) begin
      $display("FAIL: fail is %0d with stuck bit %0d", fail, stuck_bit);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
