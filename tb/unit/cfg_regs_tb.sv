// Configuration register bench

module cfg_regs_tb;
  import zillah_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [11:2] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [3:0] hwstrb = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic cpu_run;
  logic cpu_halted = 1'b0;
  logic bist_reg_start;
  logic bist_done = 1'b0;
  logic bist_fail = 1'b0;
  logic evt_parity = 1'b0;
  logic evt_discard = 1'b0;
  logic master_abort = 1'b0;
  logic test_mode = 1'b0;
  sd_timing_t sd_timing;
  logic [31:0] cfg_addr;

  int errors = 0;
  int checks = 0;
  int waits;
  int start_pulses = 0;

  always #3.75 clk = ~clk;

  cfg_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hsel(1'b1),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hwstrb(hwstrb),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .cpu_run(cpu_run),
    .cpu_halted(cpu_halted),
    .bist_reg_start(bist_reg_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .evt_parity(evt_parity),
    .evt_discard(evt_discard),
    .master_abort(master_abort),
    .sd_timing(sd_timing),
    .cfg_addr(cfg_addr)
  );

  always @(posedge clk) begin
    if (rst_n && bist_reg_start) begin
      start_pulses++;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %08h, want %08h", what, got, want);
    end
  endtask

  // Run one AHB transfer: address phase, then the data phase until hreadyout.
  task automatic transfer(input logic write, input logic [11:0] offset, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] result);
    @(negedge clk);
    haddr = offset[11:2];
    htrans = 2'b10;
    hwrite = write;
    @(negedge clk);
    htrans = 2'b00;
    hwdata = data;
    hwstrb = strobe;
    waits = 0;
    while (!hreadyout) begin
      waits++;
      @(negedge clk);
    end
    result = hrdata;
    @(posedge clk);
    #1;
  endtask

  task automatic write_reg(input logic [11:0] offset, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    transfer(1'b1, offset, data, strobe, unused);
    check($sformatf("write wait states at %03h", offset), waits, 0);
  endtask

  task automatic expect_reg(input logic [11:0] offset, input logic [31:0] want);
    logic [31:0] got;
    transfer(1'b0, offset, '0, '0, got);
    check($sformatf("read %03h", offset), got, want);
    check($sformatf("read wait states at %03h", offset), waits, 1);
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    #5000;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    $display("cfg_regs_tb: reset values");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    expect_reg(12'h000, 32'h5A48_0002);
    expect_reg(12'h004, 32'h0);
    expect_reg(12'h008, 32'h0);
    expect_reg(12'h00C, 32'h0);
    expect_reg(12'h010, 32'h0);
    expect_reg(12'h014, 32'h0);
    expect_reg(12'h020, 32'h0522_5322);
    expect_reg(12'h024, 32'h0000_0409);
    expect_reg(12'h018, 32'h0);
    expect_reg(12'hFFC, 32'h0);
    check("sd_timing at reset", {4'h0, sd_timing.t_rfc, sd_timing.t_rrd, sd_timing.t_wr, sd_timing.t_rc,
                                 sd_timing.t_ras, sd_timing.t_rp, sd_timing.t_rcd}, 32'h0522_5322);
    check("t_refi at reset", {20'h0, sd_timing.t_refi}, 32'h409);
    check("t_rc at reset", {28'h0, sd_timing.t_rc}, 32'h5);

    $display("cfg_regs_tb: byte strobes");
    write_reg(12'h014, 32'hDEAD_BEEF, 4'b1111);
    expect_reg(12'h014, 32'hDEAD_BEEF);
    write_reg(12'h014, 32'h1122_3344, 4'b0101);
    expect_reg(12'h014, 32'hDE22_BE44);
    write_reg(12'h014, 32'h0, 4'b0000);
    expect_reg(12'h014, 32'hDE22_BE44);
    write_reg(12'h00C, 32'h8000_0810, 4'b1111);
    expect_reg(12'h00C, 32'h8000_0810);
    check("cfg_addr output", cfg_addr, 32'h8000_0810);

    $display("cfg_regs_tb: read-only and unlisted offsets");
    write_reg(12'h000, 32'h0, 4'b1111);
    expect_reg(12'h000, 32'h5A48_0002);
    write_reg(12'h010, 32'h1234_5678, 4'b1111);
    expect_reg(12'h010, 32'h0);
    write_reg(12'h018, 32'hFFFF_FFFF, 4'b1111);
    expect_reg(12'h018, 32'h0);

    $display("cfg_regs_tb: SDRAM timing");
    write_reg(12'h020, 32'hFFFF_FFFF, 4'b1111);
    expect_reg(12'h020, 32'h0FFF_FFFF);
    write_reg(12'h020, 32'h0123_4567, 4'b1111);
    check("t_rcd", {28'h0, sd_timing.t_rcd}, 32'h7);
    check("t_rp", {28'h0, sd_timing.t_rp}, 32'h6);
    check("t_ras", {28'h0, sd_timing.t_ras}, 32'h5);
    check("t_rc", {28'h0, sd_timing.t_rc}, 32'h4);
    check("t_wr", {28'h0, sd_timing.t_wr}, 32'h3);
    check("t_rrd", {28'h0, sd_timing.t_rrd}, 32'h2);
    check("t_rfc", {28'h0, sd_timing.t_rfc}, 32'h1);
    write_reg(12'h024, 32'hFFFF_F123, 4'b0011);
    expect_reg(12'h024, 32'h0000_0123);
    check("t_refi", {20'h0, sd_timing.t_refi}, 32'h123);

    $display("cfg_regs_tb: control");
    write_reg(12'h004, 32'h1, 4'b1111);
    check("cpu_run set", {31'h0, cpu_run}, 32'h1);
    expect_reg(12'h004, 32'h1);
    write_reg(12'h004, 32'h3, 4'b0010);
    check("BIST_START needs strobe 0", start_pulses, 0);
    write_reg(12'h004, 32'h3, 4'b0001);
    @(negedge clk);
    @(negedge clk);
    check("BIST_START pulses once", start_pulses, 1);
    expect_reg(12'h004, 32'h1);
    write_reg(12'h004, 32'h0, 4'b0001);
    check("cpu_run cleared", {31'h0, cpu_run}, 32'h0);

    $display("cfg_regs_tb: status");
    cpu_halted = 1'b1;
    bist_done = 1'b1;
    bist_fail = 1'b1;
    @(negedge clk);
    master_abort = 1'b1;
    evt_parity = 1'b1;
    evt_discard = 1'b1;
    @(negedge clk);
    master_abort = 1'b0;
    evt_parity = 1'b0;
    evt_discard = 1'b0;
    expect_reg(12'h008, 32'h3F);
    write_reg(12'h008, 32'h3F, 4'b0000);
    expect_reg(12'h008, 32'h3F);
    write_reg(12'h008, 32'h04, 4'b0001);
    expect_reg(12'h008, 32'h3B);
    write_reg(12'h008, 32'h3F, 4'b0001);
    expect_reg(12'h008, 32'h31);
    cpu_halted = 1'b0;
    bist_done = 1'b0;
    bist_fail = 1'b0;
    expect_reg(12'h008, 32'h00);

    // Raise an event in the clearing cycle: the event must survive.
    @(negedge clk);
    haddr = 10'h002;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge clk);
    htrans = 2'b00;
    hwdata = 32'h2;
    hwstrb = 4'b0001;
    master_abort = 1'b1;
    @(negedge clk);
    master_abort = 1'b0;
    expect_reg(12'h008, 32'h02);

    $display("cfg_regs_tb: reset mid-use");
    write_reg(12'h014, 32'hCAFE_F00D, 4'b1111);
    write_reg(12'h004, 32'h1, 4'b0001);
    rst_n = 1'b0;
    @(negedge clk);
    check("cpu_run in reset", {31'h0, cpu_run}, 32'h0);
    rst_n = 1'b1;
    expect_reg(12'h014, 32'h0);
    expect_reg(12'h020, 32'h0522_5322);

    // The byte-lane clock gates are open in test mode, so the strobes alone must hold the lanes.
    $display("cfg_regs_tb: test mode");
    test_mode = 1'b1;
    write_reg(12'h014, 32'h1234_5678, 4'b1001);
    expect_reg(12'h014, 32'h1200_0078);
    idle_cycles(4);
    expect_reg(12'h014, 32'h1200_0078);
    expect_reg(12'h020, 32'h0522_5322);
    test_mode = 1'b0;

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS cfg_regs_tb");
    end else begin
      $display("FAIL cfg_regs_tb");
    end
    $finish;
  end

endmodule
