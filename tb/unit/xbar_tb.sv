// Crossbar bench

module xbar_tb;
  import zillah_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic ic_miss_valid = 1'b0;
  logic [23:5] ic_miss_line = '0;
  logic [2:0] ic_miss_word = '0;
  logic ic_miss_ready;
  logic dc_miss_valid = 1'b0;
  logic [23:5] dc_miss_line = '0;
  logic [2:0] dc_miss_word = '0;
  logic dc_miss_ready;
  logic line_valid = 1'b0;
  sched_req_t line_req = '0;
  logic line_ready;
  logic sq_valid;
  sched_req_t sq_req;
  logic sq_ready = 1'b1;

  logic io_valid = 1'b0;
  logic io_write = 1'b0;
  logic [31:0] io_addr = '0;
  logic [31:0] io_wdata = '0;
  logic [3:0] io_byte_en = '0;
  logic io_ready;
  logic io_rvalid;
  logic [31:0] io_rdata;
  logic io_error;

  logic pm_push;
  pm_msg_t pm_msg;
  logic pm_ready = 1'b1;
  logic pci_down = 1'b0;
  logic done_valid = 1'b0;
  logic done_last = 1'b0;
  logic done_error = 1'b0;
  logic [31:0] done_data = '0;

  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [11:2] reg_index = '0;
  logic [31:0] reg_wdata = '0;
  logic [3:0] reg_byte_en = '0;
  logic reg_ready;
  logic reg_rvalid;
  logic [31:0] reg_rdata;

  logic [11:2] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [31:0] hwdata;
  logic [3:0] hwstrb;
  logic hready;
  logic [31:0] hrdata;
  logic [31:0] cfg_addr;
  logic master_abort;
  logic cpu_run;
  logic bist_reg_start;
  sd_timing_t sd_timing;

  int errors = 0;
  int checks = 0;
  int pushes = 0;
  int rvalids = 0;
  pm_msg_t last_pm;
  sched_req_t queued [$];

  always #3.75 clk = ~clk;

  xbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .ic_miss_valid(ic_miss_valid),
    .ic_miss_line(ic_miss_line),
    .ic_miss_word(ic_miss_word),
    .ic_miss_ready(ic_miss_ready),
    .dc_miss_valid(dc_miss_valid),
    .dc_miss_line(dc_miss_line),
    .dc_miss_word(dc_miss_word),
    .dc_miss_ready(dc_miss_ready),
    .line_valid(line_valid),
    .line_req(line_req),
    .line_ready(line_ready),
    .sq_valid(sq_valid),
    .sq_req(sq_req),
    .sq_ready(sq_ready),
    .io_valid(io_valid),
    .io_write(io_write),
    .io_addr(io_addr),
    .io_wdata(io_wdata),
    .io_byte_en(io_byte_en),
    .io_ready(io_ready),
    .io_rvalid(io_rvalid),
    .io_rdata(io_rdata),
    .io_error(io_error),
    .pm_push(pm_push),
    .pm_msg(pm_msg),
    .pm_ready(pm_ready),
    .pci_down(pci_down),
    .done_valid(done_valid),
    .done_last(done_last),
    .done_error(done_error),
    .done_data(done_data),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_byte_en(reg_byte_en),
    .reg_ready(reg_ready),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hwstrb(hwstrb),
    .hready(hready),
    .hrdata(hrdata),
    .cfg_addr(cfg_addr),
    .master_abort(master_abort)
  );

  cfg_regs u_cfg_regs (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .hsel(1'b1),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hwstrb(hwstrb),
    .hready(hready),
    .hreadyout(hready),
    .hrdata(hrdata),
    .cpu_run(cpu_run),
    .cpu_halted(1'b0),
    .bist_reg_start(bist_reg_start),
    .bist_done(1'b0),
    .bist_fail(1'b0),
    .evt_parity(1'b0),
    .evt_discard(1'b0),
    .master_abort(master_abort),
    .sd_timing(sd_timing),
    .cfg_addr(cfg_addr)
  );

  // record the master requests and the queue
  always @(posedge clk) begin
    if (rst_n && pm_push && pm_ready) begin
      pushes++;
      last_pm = pm_msg;
    end
    if (rst_n && sq_valid && sq_ready) begin
      queued.push_back(sq_req);
    end
    if (rst_n && io_rvalid) begin
      rvalids++;
    end
  end

  // drop each request valid after its transfer
  always @(posedge clk) begin
    if (dc_miss_valid & dc_miss_ready) begin
      dc_miss_valid <= 1'b0;
    end
    if (ic_miss_valid & ic_miss_ready) begin
      ic_miss_valid <= 1'b0;
    end
    if (line_valid & line_ready) begin
      line_valid <= 1'b0;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %08h, want %08h", what, got, want);
    end
  endtask

  // Issue one processor access and wait for its response pulse.
  task automatic access(input logic write, input logic [31:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    @(negedge clk);
    io_valid = 1'b1;
    io_write = write;
    io_addr = addr;
    io_wdata = data;
    io_byte_en = 4'hF;
    while (!io_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    io_valid = 1'b0;
    while (!io_rvalid) begin
      @(negedge clk);
    end
    rdata = io_rdata;
    error = io_error;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_read(input logic [31:0] addr, input logic [31:0] want, input logic want_error);
    logic [31:0] data;
    logic error;
    access(1'b0, addr, '0, data, error);
    check($sformatf("read %08h data", addr), data, want);
    check($sformatf("read %08h error", addr), {31'h0, error}, {31'h0, want_error});
  endtask

  task automatic expect_write(input logic [31:0] addr, input logic [31:0] data, input logic want_error);
    logic [31:0] unused;
    logic error;
    access(1'b1, addr, data, unused, error);
    check($sformatf("write %08h error", addr), {31'h0, error}, {31'h0, want_error});
  endtask

  task automatic send_done(input logic last, input logic error, input logic [31:0] data);
    @(negedge clk);
    done_valid = 1'b1;
    done_last = last;
    done_error = error;
    done_data = data;
    @(negedge clk);
    done_valid = 1'b0;
  endtask

  // Hand one register access from the PCI side to the crossbar.
  task automatic pci_issue(input logic write, input logic [11:0] offset, input logic [31:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_index = offset[11:2];
    reg_wdata = data;
    reg_byte_en = 4'hF;
    do begin
      @(posedge clk);
    end while (!reg_ready);
    #1;
    reg_valid = 1'b0;
  endtask

  // let the waiting requests into the queue and count them
  task automatic release_queue(input int want);
    repeat (3) @(negedge clk);
    sq_ready = 1'b1;
    repeat (8) @(negedge clk);
    check($sformatf("%0d requests queued", want), queued.size(), 32'(want));
  endtask

  task automatic pci_read(input logic [11:0] offset, output logic [31:0] rdata);
    pci_issue(1'b0, offset, '0);
    do begin
      @(posedge clk);
    end while (!reg_rvalid);
    rdata = reg_rdata;
  endtask

  initial begin
    #20000;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    logic [31:0] data;
    int mark;
    int start;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("xbar_tb: address decode");
    expect_read(32'h1000_0000, 32'h5A48_0002, 1'b0);
    expect_read(32'h1000_0020, 32'h0522_5322, 1'b0);
    expect_read(32'h1000_0FFC, 32'h0, 1'b0);
    mark = pushes;
    expect_read(32'h1000_1000, 32'hFFFF_FFFF, 1'b1);
    expect_read(32'h0100_0000, 32'hFFFF_FFFF, 1'b1);
    expect_read(32'h3FFF_FFFC, 32'hFFFF_FFFF, 1'b1);
    expect_read(32'h4001_0000, 32'hFFFF_FFFF, 1'b1);
    expect_read(32'h7FFF_FFFC, 32'hFFFF_FFFF, 1'b1);
    expect_write(32'h2000_0000, 32'h1234_5678, 1'b1);
    check("no PCI request for unmapped addresses", pushes, mark);

    $display("xbar_tb: register writes and waits");
    expect_write(32'h1000_0014, 32'hA5A5_0001, 1'b0);
    expect_read(32'h1000_0014, 32'hA5A5_0001, 1'b0);
    expect_write(32'h1000_0004, 32'h1, 1'b0);
    check("run bit", {31'h0, cpu_run}, 32'h1);

    $display("xbar_tb: posted PCI writes");
    pm_ready = 1'b0;
    mark = rvalids;
    fork
      expect_write(32'h8000_1234, 32'hCAFE_0001, 1'b0);
      begin
        repeat (6) @(negedge clk);
        check("store waits for the master FIFO", rvalids, mark);
        pm_ready = 1'b1;
      end
    join
    check("memory write kind", {29'h0, last_pm.kind}, {29'h0, PM_MEM_WRITE});
    check("memory write address", last_pm.addr, 32'h8000_1234);
    check("memory write data", last_pm.data, 32'hCAFE_0001);
    expect_write(32'h4000_ABCD, 32'h55, 1'b0);
    check("I/O write kind", {29'h0, last_pm.kind}, {29'h0, PM_IO_WRITE});
    check("I/O write address", last_pm.addr, 32'h0000_ABCD);

    $display("xbar_tb: configuration read behind a failed write");
    expect_write(32'h1000_000C, 32'h0001_0804, 1'b0);
    mark = pushes;
    start = rvalids;
    fork
      expect_read(32'h1000_0010, 32'h1122_3344, 1'b0);
      begin
        wait (pushes == mark + 1);
        check("configuration read kind", {29'h0, last_pm.kind}, {29'h0, PM_CFG_READ});
        check("configuration address", last_pm.addr, 32'h0001_0804);
        send_done(1'b0, 1'b1, 32'h0);
        repeat (3) @(negedge clk);
        check("write abort does not end the read", rvalids, start);
        send_done(1'b1, 1'b0, 32'h1122_3344);
      end
    join
    expect_read(32'h1000_0008, 32'h2, 1'b0);
    expect_write(32'h1000_0008, 32'h2, 1'b0);
    expect_read(32'h1000_0008, 32'h0, 1'b0);

    $display("xbar_tb: aborted PCI read");
    mark = pushes;
    fork
      expect_read(32'h8000_0000, 32'hFFFF_FFFF, 1'b1);
      begin
        wait (pushes == mark + 1);
        send_done(1'b1, 1'b1, 32'h0);
      end
    join
    check("memory read kind", {29'h0, last_pm.kind}, {29'h0, PM_MEM_READ});
    expect_read(32'h1000_0008, 32'h2, 1'b0);
    expect_write(32'h1000_0008, 32'h2, 1'b0);

    $display("xbar_tb: PCI in reset");
    pci_down = 1'b1;
    mark = pushes;
    expect_read(32'h4000_0010, 32'hFFFF_FFFF, 1'b1);
    expect_write(32'h8000_0010, 32'h1, 1'b1);
    expect_write(32'h1000_0010, 32'h1, 1'b1);
    check("nothing pushed while PCI is down", pushes, mark);
    expect_read(32'h1000_0008, 32'h2, 1'b0);
    expect_write(32'h1000_0008, 32'h2, 1'b0);
    pci_down = 1'b0;
    fork
      expect_read(32'h8000_0040, 32'hFFFF_FFFF, 1'b1);
      begin
        wait (pushes == mark + 1);
        repeat (4) @(negedge clk);
        pci_down = 1'b1;
        @(negedge clk);
        pci_down = 1'b0;
      end
    join
    expect_read(32'h1000_0008, 32'h2, 1'b0);
    expect_write(32'h1000_0008, 32'h2, 1'b0);

    $display("xbar_tb: register bus arbitration");
    // Arrive together: the PCI write goes first, so the processor reads its value.
    fork
      expect_read(32'h1000_0014, 32'h0000_0BCD, 1'b0);
      begin
        @(negedge clk);
        pci_issue(1'b1, 12'h014, 32'h0000_0BCD);
      end
    join
    // Both wait behind a busy bus: the earlier processor read goes first and sees the old value.
    fork
      pci_read(12'h000, data);
      begin
        @(negedge clk);
        expect_read(32'h1000_0014, 32'h0000_0BCD, 1'b0);
      end
      begin
        repeat (3) @(negedge clk);
        pci_issue(1'b1, 12'h014, 32'h0000_0EEE);
      end
    join
    check("PCI ID read", data, 32'h5A48_0002);
    pci_read(12'h014, data);
    check("PCI register read", data, 32'h0000_0EEE);
    pci_read(12'h010, data);
    check("PCI read of CFG_DATA", data, 32'h0);

    $display("xbar_tb: queue merge in arrival order");
    // Fill the output register first, so that the three requests wait together.
    sq_ready = 1'b0;
    @(negedge clk);
    dc_miss_valid = 1'b1;
    dc_miss_line = 19'h00050;
    @(negedge clk);
    line_valid = 1'b1;
    line_req = '0;
    line_req.line = 19'h00100;
    line_req.write = 1'b1;
    line_req.buf_line = 7'd5;
    @(negedge clk);
    dc_miss_valid = 1'b1;
    dc_miss_line = 19'h00200;
    dc_miss_word = 3'd6;
    ic_miss_valid = 1'b1;
    ic_miss_line = 19'h00300;
    ic_miss_word = 3'd1;
    release_queue(4);
    if (queued.size() == 4) begin
      check("first request", {13'h0, queued[0].line}, 32'h00050);
      check("then the line", {13'h0, queued[1].line}, 32'h00100);
      check("line request kept", {25'h0, queued[1].buf_line}, 32'd5);
      check("line request is a write", {31'h0, queued[1].write}, 32'd1);
      check("then the data cache", {13'h0, queued[2].line}, 32'h00200);
      check("data cache flags", {29'h0, queued[2].to_cache, queued[2].dcache, 1'b0}, 32'b110);
      check("critical word", {29'h0, queued[2].word}, 32'd6);
      check("then the instruction cache", {13'h0, queued[3].line}, 32'h00300);
      check("instruction cache flags", {29'h0, queued[3].to_cache, queued[3].dcache, 1'b0}, 32'b100);
    end

    $display("xbar_tb: refills of both caches queued in arrival order");
    for (int dcache_first = 0; dcache_first < 2; dcache_first++) begin
      queued.delete();
      // Fill the output register with a line, so that both refills wait.
      sq_ready = 1'b0;
      @(negedge clk);
      line_valid = 1'b1;
      line_req = '0;
      line_req.line = 19'h00600;
      for (int turn = 0; turn < 2; turn++) begin
        @(negedge clk);
        if (turn == 1 - dcache_first) begin
          dc_miss_valid = 1'b1;
          dc_miss_line = 19'h00400;
          dc_miss_word = 3'd0;
        end else begin
          ic_miss_valid = 1'b1;
          ic_miss_line = 19'h00500;
          ic_miss_word = 3'd0;
        end
      end
      release_queue(3);
      if (queued.size() == 3) begin
        check("line first", {13'h0, queued[0].line}, 32'h00600);
        check("earlier refill next", {13'h0, queued[1].line}, dcache_first == 1 ? 32'h00400 : 32'h00500);
        check("later refill last", {13'h0, queued[2].line}, dcache_first == 1 ? 32'h00500 : 32'h00400);
      end
    end

    $display("xbar_tb: reset in mid-access");
    pm_ready = 1'b0;
    @(negedge clk);
    io_valid = 1'b1;
    io_write = 1'b1;
    io_addr = 32'h8000_0000;
    @(negedge clk);
    io_valid = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    check("no push in reset", {31'h0, pm_push}, 32'h0);
    check("no ready in reset", {31'h0, io_ready}, 32'h0);
    pm_ready = 1'b1;
    rst_n = 1'b1;
    expect_read(32'h1000_0014, 32'h0, 1'b0);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS xbar_tb");
    end else begin
      $display("FAIL xbar_tb");
    end
    $finish;
  end

endmodule
