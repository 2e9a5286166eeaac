// Instruction cache bench

`timescale 1ns / 1ps

module icache_tb;
  import zillah_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic fetch_valid = 1'b0;
  logic [31:2] fetch_pc = '0;
  logic [31:0] fetch_instr;
  logic fetch_hit;
  logic fetch_miss = 1'b0;
  logic [31:2] fetch_miss_pc = '0;
  logic fetch_invalidate = 1'b0;
  logic busy;
  logic ic_miss_valid;
  logic [23:5] ic_miss_line;
  logic [2:0] ic_miss_word;
  logic ic_miss_ready;
  logic refill_valid = 1'b0;
  logic refill_dcache = 1'b0;
  logic [2:0] refill_word = '0;
  logic [31:0] refill_data = '0;
  bist_cmd_t bist_cmd;
  logic [2:0][63:0] bist_dout;

  assign bist_cmd = '0;

  icache dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .fetch_valid(fetch_valid),
    .fetch_pc(fetch_pc),
    .fetch_instr(fetch_instr),
    .fetch_hit(fetch_hit),
    .fetch_miss(fetch_miss),
    .fetch_miss_pc(fetch_miss_pc),
    .fetch_invalidate(fetch_invalidate),
    .busy(busy),
    .ic_miss_valid(ic_miss_valid),
    .ic_miss_line(ic_miss_line),
    .ic_miss_word(ic_miss_word),
    .ic_miss_ready(ic_miss_ready),
    .refill_valid(refill_valid),
    .refill_dcache(refill_dcache),
    .refill_word(refill_word),
    .refill_data(refill_data),
    .bist_cmd(bist_cmd),
    .bist_dout(bist_dout)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int refills = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic logic [31:0] code(input logic [31:2] pc);
    return {pc[17:2], ~pc[17:2]} ^ 32'h1357_9bdf;
  endfunction

  // refill service, wrap order, with a data cache word in between
  logic [23:5] requested_line;
  logic [2:0] requested_word;
  logic requested = 1'b0;

  assign ic_miss_ready = rst_n & ic_miss_valid & (cycle % 2 == 0);

  always @(posedge clk) begin
    if (ic_miss_valid & ic_miss_ready) begin
      requested_line <= ic_miss_line;
      requested_word <= ic_miss_word;
      requested <= 1'b1;
    end
  end

  initial begin
    logic [2:0] order;
    forever begin
      @(negedge clk);
      if (requested) begin
        requested = 1'b0;
        repeat (8) @(negedge clk);
        for (int i = 0; i < 8; i++) begin
          order = {requested_word[2] ^ (i >= 4), 2'(requested_word[1:0] + 2'(i))};
          refill_valid = 1'b1;
          refill_dcache = 1'b0;
          refill_word = order;
          refill_data = code({11'd0, requested_line, order});
          @(negedge clk);
          // a word for the data cache must be ignored
          refill_dcache = 1'b1;
          refill_word = ~order;
          refill_data = 32'hdead_beef;
          @(negedge clk);
          refill_valid = 1'b0;
        end
        refills++;
      end
    end
  end

  // fetch one word as the pipeline does, refilling on a miss
  task automatic fetch(input logic [31:0] addr, output logic was_hit);
    logic done;
    was_hit = 1'b1;
    done = 1'b0;
    while (!done) begin
      @(negedge clk);
      fetch_valid = 1'b1;
      fetch_pc = addr[31:2];
      @(negedge clk);
      fetch_valid = 1'b0;
      @(negedge clk);
      if (fetch_hit) begin
        check(fetch_instr == code(addr[31:2]), $sformatf("word at %h is %h", addr, fetch_instr));
        done = 1'b1;
      end else begin
        was_hit = 1'b0;
        fetch_miss = 1'b1;
        fetch_miss_pc = addr[31:2];
        @(negedge clk);
        fetch_miss = 1'b0;
        check(busy, "busy after a miss");
        while (!ic_miss_valid) begin
          @(negedge clk);
        end
        check((ic_miss_line == addr[23:5]) & (ic_miss_word == addr[4:2]), $sformatf("refill request %h word %0d for %h", ic_miss_line, ic_miss_word, addr));
        while (busy) begin
          @(negedge clk);
        end
      end
    end
  endtask

  task automatic expect_fetch(input logic [31:0] addr, input logic hit, input string what);
    logic was_hit;
    fetch(addr, was_hit);
    check(was_hit == hit, $sformatf("%s: %h %s", what, addr, hit ? "missed" : "hit"));
  endtask

  initial begin
    logic [31:0] base;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    $display("cold miss with a critical word, then the whole line hits");
    expect_fetch(32'h0000_0418, 1'b0, "cold line");
    for (int w = 0; w < 8; w++) begin
      expect_fetch(32'h0000_0400 + 32'(4 * w), 1'b1, "refilled line");
    end
    check(refills == 1, "one refill");

    $display("fetches every cycle from two ways of one set");
    expect_fetch(32'h0000_0c00, 1'b0, "second way");
    @(negedge clk);
    for (int i = 0; i <= 16; i++) begin
      base = (i < 8) ? 32'h0000_0400 : 32'h0000_0c00;
      fetch_valid = (i < 16);
      fetch_pc = 30'((base >> 2) + 32'(i % 8));
      @(negedge clk);
      // the word requested in the previous cycle arrives now
      if (i >= 1) begin
        base = ((i - 1) < 8) ? 32'h0000_0400 : 32'h0000_0c00;
        check(fetch_hit & (fetch_instr == code(30'((base >> 2) + 32'((i - 1) % 8)))), $sformatf("streamed word %0d", i - 1));
      end
    end
    fetch_valid = 1'b0;

    $display("a third line replaces the least recently used way");
    expect_fetch(32'h0000_0c04, 1'b1, "make the first line the older");
    expect_fetch(32'h0000_1400, 1'b0, "third line");
    expect_fetch(32'h0000_0c08, 1'b1, "recent line kept");
    expect_fetch(32'h0000_0408, 1'b0, "older line replaced");

    $display("invalidate empties the cache");
    @(negedge clk);
    fetch_invalidate = 1'b1;
    @(negedge clk);
    fetch_invalidate = 1'b0;
    expect_fetch(32'h0000_0c08, 1'b0, "after invalidate");
    expect_fetch(32'h0000_1404, 1'b0, "after invalidate");

    $display("lines above 2 KB apart in other sets");
    for (int s = 0; s < 64; s += 9) begin
      expect_fetch(32'h0001_0000 + 32'(s * 32 + 12), 1'b0, "new set");
      expect_fetch(32'h0001_0000 + 32'(s * 32), 1'b1, "same line");
    end

    repeat (5) @(negedge clk);
    if (errors == 0) begin
      $display("PASS icache_tb: %0d checks", checks);
    end else begin
      $display("FAIL icache_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    repeat (20000) @(posedge clk);
    $display("FAIL icache_tb: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

// behavioural clock gate for simulation
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
