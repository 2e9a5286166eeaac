// RV32I pipeline

module cpu_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cpu_run,
  output logic cpu_halted,

  // instruction cache
  output logic fetch_valid,
  output logic [31:2] fetch_pc,
  input  logic [31:0] fetch_instr,
  input  logic fetch_hit,
  output logic fetch_miss,
  output logic [31:2] fetch_miss_pc,
  output logic fetch_invalidate,
  input  logic icache_busy,

  // data cache, E stage request and M2 response
  output logic mem_valid,
  output logic mem_load,
  output logic mem_store,
  output logic mem_fence,
  output logic [31:0] mem_addr,
  output logic [1:0] mem_size,
  output logic mem_unsigned,
  output logic [31:0] mem_wdata,
  output logic mem_flush,
  input  logic mem_hold_load,
  input  logic mem_hold_store,
  input  logic [31:0] mem_rdata,
  input  logic mem_replay,
  input  logic mem_pending,
  input  logic mem_late_valid,
  input  logic [31:0] mem_late_data,
  input  logic dcache_busy
);

  // opcodes
  localparam logic [6:0] OP_LUI = 7'b0110111;
  localparam logic [6:0] OP_AUIPC = 7'b0010111;
  localparam logic [6:0] OP_JAL = 7'b1101111;
  localparam logic [6:0] OP_JALR = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD = 7'b0000011;
  localparam logic [6:0] OP_STORE = 7'b0100011;
  localparam logic [6:0] OP_IMM = 7'b0010011;
  localparam logic [6:0] OP_REG = 7'b0110011;
  localparam logic [6:0] OP_MISC = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;

  // E stage result sources
  localparam logic [2:0] RES_ALU = 3'd0;
  localparam logic [2:0] RES_LINK = 3'd1;
  localparam logic [2:0] RES_IMM = 3'd2;
  localparam logic [2:0] RES_TARGET = 3'd3;
  localparam logic [2:0] RES_COUNTER = 3'd4;

  // pipeline reset, bypassed in test mode so that scan controls it
  logic pipe_rst_n;

  assign pipe_rst_n = test_mode ? rst_n : (rst_n & cpu_run);

  // front end state
  logic fetch_go;
  logic [31:2] fetch_addr;
  logic request_q1;
  logic request_q2;
  logic [1:0] queue_count;
  logic [31:0] queue_instr [3];
  logic queue_miss [3];
  logic [31:2] d_pc;

  // stage registers
  logic e_valid;
  logic [31:2] e_pc;
  logic [4:0] e_rd;
  logic e_writes;
  logic [2:0] e_funct3;
  logic e_alt;
  logic e_imm_operand;
  logic [31:0] e_imm;
  logic [31:2] e_target;
  logic [31:2] e_link;
  logic [2:0] e_result_sel;
  logic [2:0] e_counter_sel;
  logic e_branch;
  logic e_jal;
  logic e_jalr;
  logic e_load;
  logic e_store;
  logic e_fence;
  logic e_halt;
  logic [31:0] e_rs1_value;
  logic [31:0] e_rs2_value;
  logic [2:0] e_forward_a;
  logic [2:0] e_forward_b;

  logic m1_valid;
  logic [31:2] m1_pc;
  logic [4:0] m1_rd;
  logic m1_writes;
  logic m1_load;
  logic m1_fence;
  logic m1_halt;
  logic [31:0] m1_result;

  logic m2_valid;
  logic [31:2] m2_pc;
  logic [4:0] m2_rd;
  logic m2_writes;
  logic m2_load;
  logic m2_fence;
  logic m2_halt;
  logic [31:0] m2_result;

  logic w_valid;
  logic [4:0] w_rd;
  logic w_writes;
  logic [31:0] w_data;

  // control registers
  logic flush_q;
  logic load_pending;
  logic [4:0] pending_rd;
  logic pending_writes;
  logic [31:2] restart_pc;
  logic fence_wait;
  logic halted;
  logic [63:0] cycle_count;
  logic [63:0] retired_count;
  logic [63:0] retired_ahead;

  // front end
  logic d_present;
  logic [31:0] d_instr;
  logic d_is_miss;
  logic d_consume;
  logic d_stall;
  logic e_stall;
  logic e_live;
  logic redirect;
  logic [31:2] redirect_pc;
  logic front_flush;
  logic queue_push;
  logic queue_pop;
  logic [1:0] queue_count_next;
  logic request_q1_next;
  logic request_q2_next;
  logic fence_wait_next;
  logic halted_next;
  logic [2:0] outstanding;

  assign d_present = (queue_count != 2'd0) | request_q2;
  assign d_instr = (queue_count != 2'd0) ? queue_instr[0] : fetch_instr;
  assign d_is_miss = (queue_count != 2'd0) ? queue_miss[0] : ~fetch_hit;

  // Start a refill only for a miss that no older instruction has cancelled.
  // The address registers below use the terms without redirect and flush,
  // since those select their own inputs first, so the late branch outcome
  // passes one multiplexer only.
  logic d_miss_seen;
  logic d_advance;

  assign d_miss_seen = d_present & d_is_miss;
  assign d_advance = d_present & ~d_is_miss & ~d_stall & ~e_stall;
  assign fetch_miss = d_miss_seen & ~redirect & ~flush_q;
  assign fetch_miss_pc = d_pc;
  assign front_flush = redirect | flush_q | fetch_miss;
  assign d_consume = d_advance & ~redirect & ~flush_q;

  assign queue_pop = d_consume & (queue_count != 2'd0);
  assign queue_push = request_q2 & ~(d_consume & (queue_count == 2'd0));

  always_comb begin
    queue_count_next = queue_count;
    if (front_flush) begin
      queue_count_next = 2'd0;
    end else if (queue_push & ~queue_pop) begin
      queue_count_next = queue_count + 2'd1;
    end else if (queue_pop & ~queue_push) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  assign request_q1_next = fetch_go & ~front_flush;
  assign request_q2_next = request_q1 & ~front_flush;
  assign outstanding = {1'b0, queue_count_next} + {2'b00, request_q1_next} + {2'b00, request_q2_next};

  // the fetch queue never overflows
  assert property (@(posedge clk) disable iff (!pipe_rst_n) ~(queue_push & ~queue_pop & ~front_flush & (queue_count == 2'd3)));

  // issue a fetch only when the queue can take every word in flight
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      fetch_go <= 1'b0;
      request_q1 <= 1'b0;
      request_q2 <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      fetch_go <= ~halted_next & ~fence_wait_next & ~icache_busy & ~fetch_miss & (outstanding <= 3'd2);
      request_q1 <= request_q1_next;
      request_q2 <= request_q2_next;
      queue_count <= queue_count_next;
    end
  end

  // next fetch address, and the D address with its successor, which is also the link
  logic [31:2] d_pc_plus;

  assign d_pc_plus = d_pc + 30'd1;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      fetch_addr <= '0;
      d_pc <= '0;
    end else begin
      if (flush_q) begin
        fetch_addr <= restart_pc;
      end else if (redirect) begin
        fetch_addr <= redirect_pc;
      end else if (d_miss_seen) begin
        fetch_addr <= d_pc;
      end else if (fetch_go) begin
        fetch_addr <= fetch_addr + 30'd1;
      end
      if (flush_q) begin
        d_pc <= restart_pc;
      end else if (redirect) begin
        d_pc <= redirect_pc;
      end else if (d_advance) begin
        d_pc <= d_pc_plus;
      end
    end
  end

  assign fetch_valid = fetch_go;
  assign fetch_pc = fetch_addr;

  // fetch queue, entry 0 is the oldest
  logic [1:0] push_slot;

  assign push_slot = queue_pop ? queue_count - 2'd1 : queue_count;

  for (genvar i = 0; i < 3; i++) begin : g_queue
    logic push_here;
    logic entry_clock;
    logic [31:0] instr;
    logic miss;
    logic [31:0] shift_instr;
    logic shift_miss;

    assign push_here = queue_push & (push_slot == 2'(i));

    if (i < 2) begin : g_shift
      assign shift_instr = queue_instr[i + 1];
      assign shift_miss = queue_miss[i + 1];
    end else begin : g_last
      assign shift_instr = fetch_instr;
      assign shift_miss = ~fetch_hit;
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(push_here | (queue_pop & (i < 2))),
      .test_enable(test_mode),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (push_here) begin
        instr <= fetch_instr;
        miss <= ~fetch_hit;
      end else begin
        instr <= shift_instr;
        miss <= shift_miss;
      end
    end

    assign queue_instr[i] = instr;
    assign queue_miss[i] = miss;
  end

  // decode
  logic [6:0] opcode;
  logic [4:0] rd;
  logic [4:0] rs1;
  logic [4:0] rs2;
  logic [2:0] funct3;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;
  logic [31:0] d_imm;
  logic uses_rs1;
  logic uses_rs2;
  logic d_writes;
  logic d_is_csr;

  assign opcode = d_instr[6:0];
  assign rd = d_instr[11:7];
  assign funct3 = d_instr[14:12];
  assign rs1 = d_instr[19:15];
  assign rs2 = d_instr[24:20];
  assign imm_i = {{20{d_instr[31]}}, d_instr[31:20]};
  assign imm_s = {{20{d_instr[31]}}, d_instr[31:25], d_instr[11:7]};
  assign imm_b = {{19{d_instr[31]}}, d_instr[31], d_instr[7], d_instr[30:25], d_instr[11:8], 1'b0};
  assign imm_u = {d_instr[31:12], 12'd0};
  assign imm_j = {{11{d_instr[31]}}, d_instr[31], d_instr[19:12], d_instr[20], d_instr[30:21], 1'b0};
  assign d_is_csr = (opcode == OP_SYSTEM) & (funct3 != 3'd0);

  always_comb begin
    case (opcode)
      OP_STORE: d_imm = imm_s;
      OP_BRANCH: d_imm = imm_b;
      OP_LUI, OP_AUIPC: d_imm = imm_u;
      OP_JAL: d_imm = imm_j;
      default: d_imm = imm_i;
    endcase
  end

  assign uses_rs1 = (opcode == OP_JALR) | (opcode == OP_BRANCH) | (opcode == OP_LOAD) | (opcode == OP_STORE) | (opcode == OP_IMM) | (opcode == OP_REG);
  assign uses_rs2 = (opcode == OP_BRANCH) | (opcode == OP_STORE) | (opcode == OP_REG);
  assign d_writes = (rd != 5'd0) & ((opcode == OP_LUI) | (opcode == OP_AUIPC) | (opcode == OP_JAL) | (opcode == OP_JALR) | (opcode == OP_LOAD) | (opcode == OP_IMM) | (opcode == OP_REG) | d_is_csr);

  // hold a dependant of a load until the load reaches M2
  logic load_use_rs1;
  logic load_use_rs2;

  assign load_use_rs1 = uses_rs1 & (((e_valid & e_load & (e_rd == rs1)) | (m1_valid & m1_load & (m1_rd == rs1))) & (rs1 != 5'd0));
  assign load_use_rs2 = uses_rs2 & (((e_valid & e_load & (e_rd == rs2)) | (m1_valid & m1_load & (m1_rd == rs2))) & (rs2 != 5'd0));
  assign d_stall = load_use_rs1 | load_use_rs2 | load_pending;

  // register file in flops, read with the W result bypassed
  logic [31:0] registers [32];
  logic [31:0] rs1_read;
  logic [31:0] rs2_read;

  assign registers[0] = '0;

  for (genvar r = 1; r < 32; r++) begin : g_register
    logic register_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(w_valid & w_writes & (w_rd == 5'(r))),
      .test_enable(test_mode),
      .gclk(register_clock)
    );

    always_ff @(posedge register_clock) begin
      value <= w_data;
    end

    assign registers[r] = value;
  end

  always_comb begin
    if (w_valid & w_writes & (w_rd == rs1)) begin
      rs1_read = w_data;
    end else begin
      rs1_read = registers[rs1];
    end
    if (w_valid & w_writes & (w_rd == rs2)) begin
      rs2_read = w_data;
    end else begin
      rs2_read = registers[rs2];
    end
  end

  // forwarding selects for E, one-hot {W, M2, M1}
  function automatic logic [2:0] forward_select(input logic [4:0] source);
    logic [2:0] select;
    select = 3'b000;
    if (source != 5'd0) begin
      if (e_valid & e_writes & (e_rd == source)) begin
        select = 3'b001;
      end else if (m1_valid & m1_writes & (m1_rd == source)) begin
        select = 3'b010;
      end else if (m2_valid & m2_writes & (m2_rd == source)) begin
        select = 3'b100;
      end
    end
    return select;
  endfunction

  // E operands
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] alu_b;

  always_comb begin
    operand_a = e_rs1_value;
    if (e_forward_a[0]) begin
      operand_a = m1_result;
    end else if (e_forward_a[1]) begin
      operand_a = m2_result;
    end else if (e_forward_a[2]) begin
      operand_a = w_data;
    end
    operand_b = e_rs2_value;
    if (e_forward_b[0]) begin
      operand_b = m1_result;
    end else if (e_forward_b[1]) begin
      operand_b = m2_result;
    end else if (e_forward_b[2]) begin
      operand_b = w_data;
    end
  end

  assign alu_b = e_imm_operand ? e_imm : operand_b;

  // ALU
  logic [31:0] sum;
  logic [32:0] difference;
  logic less_signed;
  logic less_unsigned;
  logic [31:0] alu_result;

  assign sum = operand_a + alu_b;
  assign difference = {1'b0, operand_a} - {1'b0, alu_b};
  assign less_unsigned = difference[32];
  assign less_signed = (operand_a[31] ^ alu_b[31]) ? operand_a[31] : difference[31];

  always_comb begin
    case (e_funct3)
      3'b000: alu_result = e_alt ? difference[31:0] : sum;
      3'b001: alu_result = operand_a << alu_b[4:0];
      3'b010: alu_result = {31'd0, less_signed};
      3'b011: alu_result = {31'd0, less_unsigned};
      3'b100: alu_result = operand_a ^ alu_b;
      3'b101: alu_result = e_alt ? 32'($signed(operand_a) >>> alu_b[4:0]) : (operand_a >> alu_b[4:0]);
      3'b110: alu_result = operand_a | alu_b;
      default: alu_result = operand_a & alu_b;
    endcase
  end

  // branch compare on its own subtractor, clear of the immediate multiplexer
  logic [1:0] branch_difference;
  logic branch_equal;
  logic branch_less_signed;
  logic branch_less_unsigned;
  logic branch_taken;

  assign branch_difference = 2'(({1'b0, operand_a} - {1'b0, operand_b}) >> 31);
  assign branch_equal = (operand_a == operand_b);
  assign branch_less_unsigned = branch_difference[1];
  assign branch_less_signed = (operand_a[31] ^ operand_b[31]) ? operand_a[31] : branch_difference[0];

  always_comb begin
    case (e_funct3)
      3'b000: branch_taken = branch_equal;
      3'b001: branch_taken = ~branch_equal;
      3'b100: branch_taken = branch_less_signed;
      3'b101: branch_taken = ~branch_less_signed;
      3'b110: branch_taken = branch_less_unsigned;
      3'b111: branch_taken = ~branch_less_unsigned;
      default: branch_taken = 1'b0;
    endcase
  end

  // counters read as CSRs, the time counter is the cycle counter
  logic [31:0] counter_value;

  always_comb begin
    case (e_counter_sel)
      3'b100: counter_value = cycle_count[31:0];
      3'b110: counter_value = cycle_count[63:32];
      3'b101: counter_value = retired_ahead[31:0];
      3'b111: counter_value = retired_ahead[63:32];
      default: counter_value = '0;
    endcase
  end

  logic [31:0] e_result;

  always_comb begin
    case (e_result_sel)
      RES_LINK: e_result = {e_link, 2'b00};
      RES_IMM: e_result = e_imm;
      RES_TARGET: e_result = {e_target, 2'b00};
      RES_COUNTER: e_result = counter_value;
      default: e_result = alu_result;
    endcase
  end

  // E stage control
  assign e_stall = e_valid & ((e_load & mem_hold_load) | ((e_store | e_fence) & mem_hold_store));
  assign e_live = e_valid & ~flush_q & ~e_stall;
  assign redirect = e_live & (e_jal | e_jalr | (e_branch & branch_taken));
  assign redirect_pc = e_jalr ? sum[31:2] : e_target;

  assign mem_valid = e_live & (e_load | e_store | e_fence);
  assign mem_load = e_load;
  assign mem_store = e_store;
  assign mem_fence = e_fence;
  assign mem_addr = sum;
  assign mem_size = e_funct3[1:0];
  assign mem_unsigned = e_funct3[2];
  assign mem_wdata = operand_b;
  assign mem_flush = flush_q;

  // D to E, counters are cycle, time and instret with their high halves, other CSRs read zero
  logic counter_valid;

  assign counter_valid = (d_instr[31:28] == 4'hc) & (d_instr[26:22] == 5'd0) & (d_instr[21:20] != 2'b11);

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      e_valid <= 1'b0;
    end else if (~e_stall | flush_q) begin
      e_valid <= d_consume;
    end
  end

  // Load the payload whenever E moves, because e_valid alone says whether it
  // holds an instruction; this keeps the late branch outcome off these enables.
  always_ff @(posedge clk) begin
    if (e_stall) begin
      e_rs1_value <= operand_a;
      e_rs2_value <= operand_b;
      e_forward_a <= 3'b000;
      e_forward_b <= 3'b000;
    end else begin
      e_pc <= d_pc;
      e_rd <= rd;
      e_writes <= d_writes;
      e_funct3 <= funct3;
      e_alt <= d_instr[30] & ((opcode == OP_REG) | ((opcode == OP_IMM) & (funct3 == 3'b101)));
      e_imm_operand <= (opcode != OP_REG) & (opcode != OP_BRANCH);
      e_imm <= d_imm;
      e_target <= d_pc + d_imm[31:2];
      e_link <= d_pc_plus;
      e_branch <= (opcode == OP_BRANCH);
      e_jal <= (opcode == OP_JAL);
      e_jalr <= (opcode == OP_JALR);
      e_load <= (opcode == OP_LOAD);
      e_store <= (opcode == OP_STORE);
      e_fence <= (opcode == OP_MISC) & (funct3 == 3'b001);
      e_halt <= (opcode == OP_SYSTEM) & (funct3 == 3'b000) & (d_instr[31:21] == 11'd0) & (d_instr[19:7] == 13'd0);
      e_rs1_value <= rs1_read;
      e_rs2_value <= rs2_read;
      e_forward_a <= forward_select(rs1);
      e_forward_b <= forward_select(rs2);
      if ((opcode == OP_JAL) | (opcode == OP_JALR)) begin
        e_result_sel <= RES_LINK;
      end else if (opcode == OP_LUI) begin
        e_result_sel <= RES_IMM;
      end else if (opcode == OP_AUIPC) begin
        e_result_sel <= RES_TARGET;
      end else if (d_is_csr) begin
        e_result_sel <= RES_COUNTER;
      end else begin
        e_result_sel <= RES_ALU;
      end
      e_counter_sel <= {counter_valid, d_instr[27], d_instr[21]};
    end
  end

  // M1 and M2
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      m1_valid <= e_live;
      m2_valid <= m1_valid & ~flush_q;
      w_valid <= (m2_valid & ~flush_q & ~mem_replay & ~mem_pending) | (load_pending & mem_late_valid);
    end
  end

  always_ff @(posedge clk) begin
    m1_pc <= e_pc;
    m1_rd <= e_rd;
    m1_writes <= e_writes;
    m1_load <= e_load;
    m1_fence <= e_fence;
    m1_halt <= e_halt;
    m1_result <= e_result;
    m2_pc <= m1_pc;
    m2_rd <= m1_rd;
    m2_writes <= m1_writes;
    m2_load <= m1_load;
    m2_fence <= m1_fence;
    m2_halt <= m1_halt;
    m2_result <= m1_result;
    w_rd <= load_pending ? pending_rd : m2_rd;
    w_writes <= load_pending ? pending_writes : m2_writes;
    if (load_pending) begin
      w_data <= mem_late_data;
    end else begin
      w_data <= m2_load ? mem_rdata : m2_result;
    end
  end

  // replay, FENCE.I and halt from M2
  logic m2_live;

  assign m2_live = m2_valid & ~flush_q;
  assign halted_next = halted | (m2_live & m2_halt);
  assign fence_wait_next = (fence_wait & ~fetch_invalidate) | (m2_live & m2_fence);

  // empty the instruction cache once the data cache has written its dirty lines back
  assign fetch_invalidate = fence_wait & ~dcache_busy & ~icache_busy;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      flush_q <= 1'b1;
      restart_pc <= '0;
      fence_wait <= 1'b0;
      halted <= 1'b0;
    end else begin
      flush_q <= m2_live & (mem_replay | mem_pending | m2_fence | m2_halt);
      restart_pc <= mem_replay ? m2_pc : m2_pc + 30'd1;
      fence_wait <= fence_wait_next;
      halted <= halted_next;
    end
  end

  // A load miss completes with its critical word, which the data cache
  // returns while the rest of the line fills. Younger instructions are
  // fetched again at once and wait in D, so W is free for the late result.
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      load_pending <= 1'b0;
    end else if (m2_live & mem_pending) begin
      load_pending <= 1'b1;
    end else if (mem_late_valid) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~load_pending) begin
      pending_rd <= m2_rd;
      pending_writes <= m2_writes;
    end
  end

  assign cpu_halted = halted;

  // Count for instret read in E, which must include the instructions still
  // in M1, M2 and W. An instruction enters E only after a cycle without
  // flush or E stall, so the instructions then in E, M1, M2 and W are
  // exactly those ahead of it, and the sum is registered from that cycle.
  logic [2:0] in_flight;

  assign in_flight = {2'b00, e_valid} + {2'b00, m1_valid} + {2'b00, m2_valid} + {2'b00, w_valid};

  // counters
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      cycle_count <= '0;
      retired_count <= '0;
      retired_ahead <= '0;
    end else begin
      cycle_count <= cycle_count + 64'd1;
      if (w_valid) begin
        retired_count <= retired_count + 64'd1;
      end
      retired_ahead <= retired_count + {61'd0, in_flight};
    end
  end

endmodule
