// Processor bench

`timescale 1ns / 1ps

module cpu_pipeline_tb;
  import zillah_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cpu_run = 1'b0;
  logic cpu_halted;

  always #3.75 clk = ~clk;

  // pipeline and caches, wired as in the core
  logic fetch_valid;
  logic [31:2] fetch_pc;
  logic [31:0] fetch_instr;
  logic fetch_hit;
  logic fetch_miss;
  logic [31:2] fetch_miss_pc;
  logic fetch_invalidate;
  logic icache_busy;
  logic mem_valid;
  logic mem_load;
  logic mem_store;
  logic mem_fence;
  logic [31:0] mem_addr;
  logic [1:0] mem_size;
  logic mem_unsigned;
  logic [31:0] mem_wdata;
  logic mem_flush;
  logic mem_hold_load;
  logic mem_hold_store;
  logic [31:0] mem_rdata;
  logic mem_replay;
  logic mem_pending;
  logic mem_late_valid;
  logic [31:0] mem_late_data;
  logic dcache_busy;

  logic ic_miss_valid;
  logic [23:5] ic_miss_line;
  logic [2:0] ic_miss_word;
  logic ic_miss_ready;
  logic dc_miss_valid;
  logic [23:5] dc_miss_line;
  logic [2:0] dc_miss_word;
  logic dc_miss_ready;
  logic refill_valid = 1'b0;
  logic refill_dcache = 1'b0;
  logic [2:0] refill_word = '0;
  logic [31:0] refill_data = '0;
  logic io_valid;
  logic io_write;
  logic [31:0] io_addr;
  logic [31:0] io_wdata;
  logic [3:0] io_byte_en;
  logic io_ready = 1'b0;
  logic io_rvalid = 1'b0;
  logic [31:0] io_rdata = '0;
  logic snoop_ready;
  logic snoop_done;
  logic snoop_dirty;
  logic cb_alloc_valid;
  logic cb_alloc_ready = 1'b0;
  logic [LINE_W-1:0] cb_alloc_line;
  logic cb_queue_valid;
  logic [23:5] cb_queue_addr;
  logic [LINE_W-1:0] cb_queue_buf;
  logic cb_queue_ready = 1'b0;
  logic pb_valid;
  logic [LINE_W-1:0] pb_line;
  logic [2:0] pb_word;
  logic [31:0] pb_data;
  logic [3:0] pb_byte_en;
  logic pb_merge;
  logic pb_ready = 1'b0;
  bist_cmd_t bist_cmd;
  logic [2:0][63:0] ic_bist_dout;
  logic [2:0][63:0] dc_bist_dout;

  assign bist_cmd = '0;

  cpu_pipeline u_cpu (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .cpu_run(cpu_run),
    .cpu_halted(cpu_halted),
    .fetch_valid(fetch_valid),
    .fetch_pc(fetch_pc),
    .fetch_instr(fetch_instr),
    .fetch_hit(fetch_hit),
    .fetch_miss(fetch_miss),
    .fetch_miss_pc(fetch_miss_pc),
    .fetch_invalidate(fetch_invalidate),
    .icache_busy(icache_busy),
    .mem_valid(mem_valid),
    .mem_load(mem_load),
    .mem_store(mem_store),
    .mem_fence(mem_fence),
    .mem_addr(mem_addr),
    .mem_size(mem_size),
    .mem_unsigned(mem_unsigned),
    .mem_wdata(mem_wdata),
    .mem_flush(mem_flush),
    .mem_hold_load(mem_hold_load),
    .mem_hold_store(mem_hold_store),
    .mem_rdata(mem_rdata),
    .mem_replay(mem_replay),
    .mem_pending(mem_pending),
    .mem_late_valid(mem_late_valid),
    .mem_late_data(mem_late_data),
    .dcache_busy(dcache_busy)
  );

  icache u_icache (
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
    .busy(icache_busy),
    .ic_miss_valid(ic_miss_valid),
    .ic_miss_line(ic_miss_line),
    .ic_miss_word(ic_miss_word),
    .ic_miss_ready(ic_miss_ready),
    .refill_valid(refill_valid),
    .refill_dcache(refill_dcache),
    .refill_word(refill_word),
    .refill_data(refill_data),
    .bist_cmd(bist_cmd),
    .bist_dout(ic_bist_dout)
  );

  dcache u_dcache (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .cpu_run(cpu_run),
    .mem_valid(mem_valid),
    .mem_load(mem_load),
    .mem_store(mem_store),
    .mem_fence(mem_fence),
    .mem_addr(mem_addr),
    .mem_size(mem_size),
    .mem_unsigned(mem_unsigned),
    .mem_wdata(mem_wdata),
    .mem_flush(mem_flush),
    .mem_hold_load(mem_hold_load),
    .mem_hold_store(mem_hold_store),
    .mem_rdata(mem_rdata),
    .mem_replay(mem_replay),
    .mem_pending(mem_pending),
    .mem_late_valid(mem_late_valid),
    .mem_late_data(mem_late_data),
    .busy(dcache_busy),
    .dc_miss_valid(dc_miss_valid),
    .dc_miss_line(dc_miss_line),
    .dc_miss_word(dc_miss_word),
    .dc_miss_ready(dc_miss_ready),
    .refill_valid(refill_valid),
    .refill_dcache(refill_dcache),
    .refill_word(refill_word),
    .refill_data(refill_data),
    .io_valid(io_valid),
    .io_write(io_write),
    .io_addr(io_addr),
    .io_wdata(io_wdata),
    .io_byte_en(io_byte_en),
    .io_ready(io_ready),
    .io_rvalid(io_rvalid),
    .io_rdata(io_rdata),
    .snoop_valid(1'b0),
    .snoop_line('0),
    .snoop_write(1'b0),
    .snoop_buf_line('0),
    .snoop_ready(snoop_ready),
    .snoop_done(snoop_done),
    .snoop_dirty(snoop_dirty),
    .snoop_release(1'b0),
    .cb_alloc_valid(cb_alloc_valid),
    .cb_alloc_ready(cb_alloc_ready),
    .cb_alloc_line(cb_alloc_line),
    .cb_queue_valid(cb_queue_valid),
    .cb_queue_addr(cb_queue_addr),
    .cb_queue_buf(cb_queue_buf),
    .cb_queue_ready(cb_queue_ready),
    .pb_valid(pb_valid),
    .pb_line(pb_line),
    .pb_word(pb_word),
    .pb_data(pb_data),
    .pb_byte_en(pb_byte_en),
    .pb_merge(pb_merge),
    .pb_ready(pb_ready),
    .bist_cmd(bist_cmd),
    .bist_dout(dc_bist_dout)
  );

  // ------------------------------------------------------------------
  // instruction encoding

  function automatic logic [31:0] enc_r(input logic [6:0] funct7, input int rs2, input int rs1, input logic [2:0] funct3, input int rd);
    return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), 7'b0110011};
  endfunction

  function automatic logic [31:0] enc_i(input int imm, input int rs1, input logic [2:0] funct3, input int rd, input logic [6:0] opcode);
    return {12'(imm), 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] enc_s(input int imm, input int rs2, input int rs1, input logic [2:0] funct3);
    logic [11:0] offset;
    offset = 12'(imm);
    return {offset[11:5], 5'(rs2), 5'(rs1), funct3, offset[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] enc_b(input int imm, input int rs2, input int rs1, input logic [2:0] funct3);
    logic [12:0] offset;
    offset = 13'(imm);
    return {offset[12], offset[10:5], 5'(rs2), 5'(rs1), funct3, offset[4:1], offset[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] enc_u(input int imm20, input int rd, input logic [6:0] opcode);
    return {20'(imm20), 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] enc_j(input int imm, input int rd);
    logic [20:0] offset;
    offset = 21'(imm);
    return {offset[20], offset[10:1], offset[11], offset[19:12], 5'(rd), 7'b1101111};
  endfunction

  function automatic logic [31:0] addi(input int rd, input int rs1, input int imm);
    return enc_i(imm, rs1, 3'b000, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] lui(input int rd, input int imm20);
    return enc_u(imm20, rd, 7'b0110111);
  endfunction

  function automatic logic [31:0] sw(input int rs2, input int rs1, input int imm);
    return enc_s(imm, rs2, rs1, 3'b010);
  endfunction

  function automatic logic [31:0] lw(input int rd, input int rs1, input int imm);
    return enc_i(imm, rs1, 3'b010, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] csr_read(input int rd, input int csr);
    return enc_i(csr, 0, 3'b010, rd, 7'b1110011);
  endfunction

  localparam logic [31:0] NOP = 32'h0000_0013;
  localparam logic [31:0] ECALL = 32'h0000_0073;
  localparam logic [31:0] FENCE_I = 32'h0000_100f;
  localparam logic [31:0] RESULT_ADDR = 32'h1000_0000;
  localparam logic [31:0] IO_READ_ADDR = 32'h1000_0200;
  localparam logic [31:0] IO_READ_VALUE = 32'hcafe_babe;

  // instret forced just below a carry into instreth, since no run counts that far
  localparam logic [63:0] INSTRET_START = 64'h0000_0000_ffff_fffe;

  // ------------------------------------------------------------------
  // memory, 64 KB of SDRAM image

  logic [31:0] memory [16384];
  int pc_emit;
  int instret_fence_pc;
  logic [31:0] expected [$];

  task automatic emit(input logic [31:0] instr);
    memory[pc_emit / 4] = instr;
    pc_emit = pc_emit + 4;
  endtask

  // store a register to the result port and expect a value
  task automatic check_reg(input int rs, input logic [31:0] value);
    emit(sw(rs, 10, 0));
    expected.push_back(value);
  endtask

  // read instret before and after a sequence, and expect the instructions
  // that it executes plus one
  task automatic count_around(input logic [31:0] body [$], input int executed);
    emit(csr_read(27, 32'hc02));
    foreach (body[i]) begin
      emit(body[i]);
    end
    emit(csr_read(28, 32'hc02));
    emit(enc_r(7'h20, 27, 28, 3'b000, 6));
    check_reg(6, executed + 1);
  endtask

  task automatic build_program();
    int loop_top;
    int call_at;
    logic [31:0] new_code;

    for (int i = 0; i < 16384; i++) begin
      memory[i] = '0;
    end
    pc_emit = 0;

    // arithmetic with forwarding from every stage
    emit(lui(10, 32'h10000));
    emit(lui(1, 32'h12345));
    emit(addi(1, 1, 32'h678));
    emit(addi(2, 0, -1));
    emit(enc_r(7'd0, 2, 1, 3'b000, 3));
    check_reg(3, 32'h1234_5677);
    emit(enc_r(7'h20, 2, 1, 3'b000, 4));
    check_reg(4, 32'h1234_5679);
    emit(enc_r(7'd0, 2, 1, 3'b100, 5));
    check_reg(5, ~32'h1234_5678);
    emit(enc_r(7'd0, 2, 1, 3'b110, 5));
    check_reg(5, 32'hffff_ffff);
    emit(enc_r(7'd0, 2, 1, 3'b111, 5));
    check_reg(5, 32'h1234_5678);
    emit(enc_r(7'd0, 1, 2, 3'b010, 5));
    check_reg(5, 32'd1);
    emit(enc_r(7'd0, 1, 2, 3'b011, 5));
    check_reg(5, 32'd0);
    emit(addi(6, 0, 4));
    emit(enc_r(7'd0, 6, 1, 3'b001, 5));
    check_reg(5, 32'h2345_6780);
    emit(enc_r(7'd0, 6, 2, 3'b101, 5));
    check_reg(5, 32'h0fff_ffff);
    emit(enc_r(7'h20, 6, 2, 3'b101, 5));
    check_reg(5, 32'hffff_ffff);
    emit(enc_i(32'h408, 1, 3'b101, 5, 7'b0010011));
    check_reg(5, 32'h0012_3456);
    emit(enc_i(4, 1, 3'b001, 5, 7'b0010011));
    check_reg(5, 32'h2345_6780);
    emit(enc_i(-1, 1, 3'b010, 5, 7'b0010011));
    check_reg(5, 32'd0);
    emit(enc_i(-1, 1, 3'b011, 5, 7'b0010011));
    check_reg(5, 32'd1);
    emit(enc_i(32'h0ff, 1, 3'b100, 5, 7'b0010011));
    check_reg(5, 32'h1234_5687);
    emit(enc_i(32'h00f, 1, 3'b110, 5, 7'b0010011));
    check_reg(5, 32'h1234_567f);
    emit(enc_i(32'h0f0, 1, 3'b111, 5, 7'b0010011));
    check_reg(5, 32'h0000_0070);
    emit(enc_u(1, 5, 7'b0010111));
    check_reg(5, 32'(pc_emit - 4 + 32'h1000));

    // loads and stores, forwarding through the store buffer
    emit(lui(11, 2));
    emit(sw(1, 11, 0));
    emit(lw(5, 11, 0));
    check_reg(5, 32'h1234_5678);
    emit(enc_s(1, 2, 11, 3'b000));
    emit(lw(5, 11, 0));
    check_reg(5, 32'h1234_ff78);
    emit(enc_i(1, 11, 3'b000, 5, 7'b0000011));
    check_reg(5, 32'hffff_ffff);
    emit(enc_i(1, 11, 3'b100, 5, 7'b0000011));
    check_reg(5, 32'h0000_00ff);
    emit(enc_i(0, 11, 3'b001, 5, 7'b0000011));
    check_reg(5, 32'hffff_ff78);
    emit(enc_i(2, 11, 3'b101, 5, 7'b0000011));
    check_reg(5, 32'h0000_1234);
    emit(enc_s(2, 1, 11, 3'b001));
    emit(lw(5, 11, 0));
    check_reg(5, 32'h5678_ff78);

    // two stores and two loads back to back, the second pass from a warm cache
    emit(addi(26, 0, 2));
    loop_top = pc_emit;
    emit(addi(6, 26, 32'h10));
    emit(addi(7, 26, 32'h20));
    emit(sw(6, 11, 4));
    emit(sw(7, 11, 8));
    emit(lw(8, 11, 4));
    emit(lw(9, 11, 8));
    emit(addi(26, 26, -1));
    emit(enc_b(loop_top - pc_emit, 0, 26, 3'b001));
    emit(enc_r(7'd0, 9, 8, 3'b000, 8));
    check_reg(8, 32'h32);

    // fill 16 words, copy them with a load-store loop, and add the copy
    emit(addi(12, 11, 32'h100));
    emit(addi(13, 0, 16));
    emit(addi(14, 0, 1));
    emit(sw(14, 12, 0));
    emit(addi(14, 14, 3));
    emit(addi(12, 12, 4));
    emit(addi(13, 13, -1));
    emit(enc_b(-16, 0, 13, 3'b001));
    emit(addi(12, 11, 32'h100));
    emit(addi(15, 11, 32'h200));
    emit(addi(13, 0, 16));
    emit(lw(14, 12, 0));
    emit(sw(14, 15, 0));
    emit(addi(12, 12, 4));
    emit(addi(15, 15, 4));
    emit(addi(13, 13, -1));
    emit(enc_b(-20, 0, 13, 3'b001));
    emit(addi(15, 11, 32'h200));
    emit(addi(13, 0, 16));
    emit(addi(16, 0, 0));
    emit(lw(14, 15, 0));
    emit(enc_r(7'd0, 14, 16, 3'b000, 16));
    emit(addi(15, 15, 4));
    emit(addi(13, 13, -1));
    emit(enc_b(-16, 0, 13, 3'b001));
    check_reg(16, 32'd376);

    // three lines in one set, so dirty victims are written back and read again
    emit(lui(17, 3));
    emit(addi(18, 17, -2048));
    emit(sw(2, 18, 0));
    emit(sw(1, 17, 0));
    emit(lw(5, 11, 0));
    check_reg(5, 32'h5678_ff78);
    emit(lw(5, 18, 0));
    check_reg(5, 32'hffff_ffff);
    emit(lw(5, 17, 0));
    check_reg(5, 32'h1234_5678);
    emit(lw(5, 11, 32'h21c));
    check_reg(5, 32'd22);
    emit(lw(5, 11, 4));
    check_reg(5, 32'h11);

    // a producer in W while its consumer reads registers in D
    emit(addi(5, 0, 99));
    emit(NOP);
    emit(NOP);
    emit(NOP);
    emit(enc_r(7'd0, 5, 5, 3'b000, 6));
    check_reg(6, 32'd198);

    // branches, taken and not taken
    emit(addi(20, 0, 0));
    emit(enc_b(8, 1, 1, 3'b000));
    emit(addi(20, 20, 1));
    emit(enc_b(8, 1, 1, 3'b001));
    emit(addi(20, 20, 2));
    emit(enc_b(8, 1, 2, 3'b100));
    emit(addi(20, 20, 4));
    emit(enc_b(8, 1, 2, 3'b101));
    emit(addi(20, 20, 8));
    emit(enc_b(8, 1, 2, 3'b110));
    emit(addi(20, 20, 16));
    emit(enc_b(8, 1, 2, 3'b111));
    emit(addi(20, 20, 32));
    check_reg(20, 32'd26);

    // jal and jalr
    call_at = pc_emit;
    emit(enc_j(12, 19));
    check_reg(21, 32'd77);
    emit(enc_j(12, 0));
    emit(addi(21, 0, 77));
    emit(enc_i(0, 19, 3'b000, 0, 7'b1100111));
    check_reg(19, 32'(call_at + 4));

    // uncached load
    emit(lui(23, 32'h10000));
    emit(lw(5, 23, 32'h200));
    check_reg(5, IO_READ_VALUE);

    // write code through the data cache, FENCE.I, run it
    new_code = addi(22, 0, 42);
    emit(lui(23, 1));
    emit(enc_i(0, 23, 3'b000, 19, 7'b1100111));
    check_reg(22, 32'd7);
    emit(lui(24, int'(new_code[31:12]) + int'(new_code[11])));
    emit(addi(24, 24, int'({{20{new_code[11]}}, new_code[11:0]})));
    emit(sw(24, 23, 0));
    emit(FENCE_I);
    emit(enc_i(0, 23, 3'b000, 19, 7'b1100111));
    check_reg(22, 32'd42);

    // counters, the second pass runs from a warm cache
    emit(addi(26, 0, 2));
    loop_top = pc_emit;
    emit(NOP);
    emit(NOP);
    emit(NOP);
    emit(NOP);
    emit(csr_read(27, 32'hc02));
    emit(NOP);
    emit(NOP);
    emit(csr_read(28, 32'hc02));
    emit(addi(26, 26, -1));
    emit(enc_b(loop_top - pc_emit, 0, 26, 3'b001));
    emit(enc_r(7'h20, 27, 28, 3'b000, 5));
    check_reg(5, 32'd3);
    emit(csr_read(27, 32'hc00));
    emit(csr_read(28, 32'hc00));
    emit(enc_r(7'd0, 28, 27, 3'b011, 5));
    check_reg(5, 32'd1);
    emit(csr_read(5, 32'hc80));
    check_reg(5, 32'd0);

    // instret from code not yet in the cache, with fetch bubbles anywhere
    for (int k = 0; k <= 12; k++) begin
      logic [31:0] body [$];
      body.delete();
      for (int i = 0; i < k; i++) begin
        body.push_back(addi(5, 5, 1));
      end
      count_around(body, k);
    end

    // instret across a load-use stall, a load miss and a store miss, an
    // uncached load, a taken branch and FENCE.I, each instruction once
    emit(lui(29, 5));
    count_around('{lw(5, 11, 0), addi(7, 5, 1)}, 2);
    count_around('{lw(5, 29, 0)}, 1);
    count_around('{sw(5, 29, 64)}, 1);
    count_around('{lw(5, 10, 32'h200)}, 1);
    count_around('{enc_b(16, 0, 0, 3'b000), NOP, NOP, NOP, addi(7, 0, 1)}, 2);
    count_around('{FENCE_I, addi(7, 0, 2)}, 2);

    // instreth across a carry: the bench starts instret at INSTRET_START
    // while the last FENCE.I of a line leaves M2
    while (pc_emit % 32 != 28) begin
      emit(NOP);
    end
    instret_fence_pc = pc_emit;
    emit(FENCE_I);
    emit(addi(5, 0, 1));
    emit(addi(5, 0, 2));
    emit(addi(5, 0, 3));
    emit(csr_read(12, 32'hc82));
    emit(csr_read(13, 32'hc02));
    check_reg(12, 32'(INSTRET_START + 3 >> 32));
    check_reg(13, 32'(INSTRET_START + 4));
    emit(ECALL);

    // subroutine replaced by the program above
    memory[32'h1000 / 4] = addi(22, 0, 7);
    memory[32'h1004 / 4] = enc_i(0, 19, 3'b000, 0, 7'b1100111);
  endtask

  // ------------------------------------------------------------------
  // refill service, one line at a time in wrap order

  typedef struct {
    logic dcache;
    logic [23:5] line;
    logic [2:0] word;
  } refill_t;

  refill_t refill_queue [$];
  int refill_latency = 10;
  int refill_gap = 1;
  int cycle = 0;
  int refills = 0;

  assign ic_miss_ready = rst_n & ic_miss_valid & (cycle % 3 == 0);
  assign dc_miss_ready = rst_n & dc_miss_valid & (cycle % 2 == 0);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ic_miss_valid & ic_miss_ready) begin
      refill_queue.push_back('{1'b0, ic_miss_line, ic_miss_word});
    end
    if (dc_miss_valid & dc_miss_ready) begin
      refill_queue.push_back('{1'b1, dc_miss_line, dc_miss_word});
    end
  end

  // drive refill words on the falling edge, clear of the gated SRAM clocks
  initial begin
    refill_t request;
    logic [2:0] order;
    forever begin
      @(negedge clk);
      if (refill_queue.size() != 0) begin
        request = refill_queue.pop_front();
        repeat (refill_latency) @(negedge clk);
        for (int i = 0; i < 8; i++) begin
          order = {request.word[2] ^ (i >= 4), 2'(request.word[1:0] + 2'(i))};
          refill_valid = 1'b1;
          refill_dcache = request.dcache;
          refill_word = order;
          refill_data = memory[{request.line[15:5], order}];
          @(negedge clk);
          refill_valid = 1'b0;
          repeat (refill_gap) @(negedge clk);
        end
        refills++;
      end
    end
  end

  // ------------------------------------------------------------------
  // copy-back lines and the processor port of the buffer banks

  logic [31:0] buffer [128][8];
  logic [7:0] buffer_written [128];
  logic [LINE_W-1:0] next_line = 7'd5;
  int copybacks = 0;
  int errors = 0;

  always @(posedge clk) begin
    cb_alloc_ready <= rst_n & cb_alloc_valid & ~cb_alloc_ready & (cycle % 4 == 1);
    cb_queue_ready <= rst_n & cb_queue_valid & ~cb_queue_ready & (cycle % 3 == 2);
    pb_ready <= rst_n & (cycle % 5 != 3);
    if (cb_alloc_valid & cb_alloc_ready) begin
      buffer_written[cb_alloc_line] <= 8'd0;
      next_line <= next_line + 7'd3;
    end
    if (pb_valid & pb_ready) begin
      buffer[pb_line][pb_word] <= pb_data;
      buffer_written[pb_line][pb_word] <= 1'b1;
    end
    if (cb_queue_valid & cb_queue_ready) begin
      if (buffer_written[cb_queue_buf] != 8'hff) begin
        $display("FAIL copy-back of line %h queued with words %b written", cb_queue_addr, buffer_written[cb_queue_buf]);
        errors++;
      end
      for (int w = 0; w < 8; w++) begin
        memory[{cb_queue_addr[15:5], 3'(w)}] = buffer[cb_queue_buf][w];
      end
      copybacks++;
    end
  end

  assign cb_alloc_line = next_line;

  // ------------------------------------------------------------------
  // uncached port, results arrive as stores to RESULT_ADDR

  logic [31:0] results [$];
  int io_delay = 0;
  logic io_pending = 1'b0;
  logic io_pending_write;
  logic [31:0] io_pending_addr;

  always @(posedge clk) begin
    io_ready <= rst_n & ~io_pending & ~io_ready & (cycle % 2 == 0);
    io_rvalid <= 1'b0;
    if (io_valid & io_ready) begin
      io_pending <= 1'b1;
      io_pending_write <= io_write;
      io_pending_addr <= io_addr;
      io_delay <= 3;
      if (io_write) begin
        if (io_addr != RESULT_ADDR || io_byte_en != 4'hf) begin
          $display("FAIL unexpected uncached write %h to %h (%b)", io_wdata, io_addr, io_byte_en);
          errors++;
        end
        results.push_back(io_wdata);
      end
    end else if (io_pending) begin
      if (io_delay == 0) begin
        io_rvalid <= 1'b1;
        io_rdata <= (~io_pending_write & (io_pending_addr == IO_READ_ADDR)) ? IO_READ_VALUE : 32'hffff_ffff;
        io_pending <= 1'b0;
      end else begin
        io_delay <= io_delay - 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // instret near a carry

  // Hold the count at INSTRET_START from the cycle in which the marked
  // FENCE.I is in M2 until the pipeline behind it is flushed, so that the
  // instructions after it count from there.
  always @(negedge clk) begin
    if (u_cpu.m2_valid && !u_cpu.flush_q && u_cpu.m2_fence && {u_cpu.m2_pc, 2'b00} == 32'(instret_fence_pc)) begin
      force u_cpu.retired_count = INSTRET_START;
      repeat (2) @(negedge clk);
      release u_cpu.retired_count;
    end
  end

  // ------------------------------------------------------------------
  // run

  int retired;

  always @(posedge clk) begin
    if (u_cpu.w_valid) begin
      retired++;
    end
  end

  task automatic check_results(input int count);
    if (results.size() != count) begin
      $display("FAIL %0d results, expected %0d", results.size(), count);
      errors++;
    end
    for (int i = 0; i < results.size() && i < count; i++) begin
      if (results[i] !== expected[i]) begin
        $display("FAIL result %0d is %h, expected %h", i, results[i], expected[i]);
        errors++;
      end
    end
  endtask

  initial begin
    int start;
    build_program();
    $display("program of %0d words, %0d results expected", pc_emit / 4, expected.size());
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    cpu_run <= 1'b1;

    // reset the pipeline while a data refill is in flight, then run from the start
    wait (results.size() >= 22);
    @(posedge clk iff (dc_miss_valid & dc_miss_ready));
    $display("pipeline reset with a refill in flight at cycle %0d", cycle);
    cpu_run <= 1'b0;
    repeat (3) @(posedge clk);
    results.delete();
    retired = 0;
    cpu_run <= 1'b1;
    start = cycle;
    wait (cpu_halted);
    $display("halted after %0d cycles, %0d instructions retired, %0d refills, %0d copy-backs", cycle - start, retired, refills, copybacks);
    check_results(expected.size());
    if (copybacks < 3) begin
      $display("FAIL only %0d copy-backs", copybacks);
      errors++;
    end

    // hold the pipeline in reset and run again: the first result repeats
    $display("restarting the pipeline");
    repeat (3) @(posedge clk);
    cpu_run <= 1'b0;
    repeat (4) @(posedge clk);
    if (cpu_halted) begin
      $display("FAIL halted stays set in reset");
      errors++;
    end
    results.delete();
    cpu_run <= 1'b1;
    wait (results.size() >= 1);
    if (results[0] !== expected[0]) begin
      $display("FAIL first result after restart is %h", results[0]);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS cpu_pipeline_tb: %0d results checked", expected.size() + 1);
    end else begin
      $display("FAIL cpu_pipeline_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL cpu_pipeline_tb: watchdog, %0d results so far, pc %h", results.size(), {u_cpu.d_pc, 2'b00});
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
