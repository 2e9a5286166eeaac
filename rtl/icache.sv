// Instruction cache

module icache
  import zillah_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // fetch, the word arrives two cycles after the request
  input  logic fetch_valid,
  input  logic [31:2] fetch_pc,
  output logic [31:0] fetch_instr,
  output logic fetch_hit,
  input  logic fetch_miss,
  input  logic [31:2] fetch_miss_pc,
  input  logic fetch_invalidate,
  output logic busy,

  // refill
  output logic ic_miss_valid,
  output logic [23:5] ic_miss_line,
  output logic [2:0] ic_miss_word,
  input  logic ic_miss_ready,
  input  logic refill_valid,
  input  logic refill_dcache,
  input  logic [2:0] refill_word,
  input  logic [31:0] refill_data,

  // memory test
  input  bist_cmd_t bist_cmd,
  output logic [2:0][63:0] bist_dout
);

  typedef enum logic [1:0] {
    IDLE,
    TAG,
    REQUEST,
    FILL
  } state_t;

  state_t state;
  logic [31:2] miss_pc;
  logic miss_way;
  logic [2:0] fill_count;
  logic [63:0] valid0;
  logic [63:0] valid1;
  logic [63:0] lru;

  // request address, delayed to the cycle the SRAM word arrives
  logic [31:5] pc_q1;
  logic half_q1;
  logic [31:5] pc_q2;
  logic half_q2;
  logic read_q1;
  logic read_q2;

  always_ff @(posedge clk) begin
    pc_q1 <= fetch_pc[31:5];
    half_q1 <= fetch_pc[2];
    pc_q2 <= pc_q1;
    half_q2 <= half_q1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
    end else begin
      read_q1 <= fetch_valid;
      read_q2 <= read_q1;
    end
  end

  // SRAM ports
  logic data_enable0;
  logic data_enable1;
  logic data_write;
  logic [7:0] data_addr;
  logic [63:0] data_mask;
  logic tag_enable;
  logic tag_write;
  logic [63:0] tag_mask;
  logic [63:0] way0_dout;
  logic [63:0] way1_dout;
  logic [63:0] tag_dout;
  logic refill_take;

  assign refill_take = refill_valid & ~refill_dcache & (state == FILL);
  assign data_write = refill_take;
  assign data_enable0 = fetch_valid | (refill_take & ~miss_way);
  assign data_enable1 = fetch_valid | (refill_take & miss_way);
  assign data_addr = refill_take ? {miss_pc[10:5], refill_word[2:1]} : fetch_pc[10:3];
  assign data_mask = refill_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign tag_write = (state == TAG);
  assign tag_enable = fetch_valid | tag_write;
  assign tag_mask = miss_way ? {22'd0, {21{1'b1}}, 21'd0} : {43'd0, {21{1'b1}}};

  sram_256x64 u_way0 (
    .clk(clk),
    .test_mode(test_mode),
    .men(data_enable0),
    .wen(data_write),
    .ren(~data_write),
    .addr(data_addr),
    .din({refill_data, refill_data}),
    .bit_mask(data_mask),
    .dout(way0_dout),
    .bist_en(bist_cmd.select[0]),
    .bist_men(bist_cmd.men),
    .bist_wen(bist_cmd.wen),
    .bist_ren(bist_cmd.ren),
    .bist_addr(bist_cmd.addr),
    .bist_din(bist_cmd.din)
  );

  sram_256x64 u_way1 (
    .clk(clk),
    .test_mode(test_mode),
    .men(data_enable1),
    .wen(data_write),
    .ren(~data_write),
    .addr(data_addr),
    .din({refill_data, refill_data}),
    .bit_mask(data_mask),
    .dout(way1_dout),
    .bist_en(bist_cmd.select[1]),
    .bist_men(bist_cmd.men),
    .bist_wen(bist_cmd.wen),
    .bist_ren(bist_cmd.ren),
    .bist_addr(bist_cmd.addr),
    .bist_din(bist_cmd.din)
  );

  sram_64x64 u_tags (
    .clk(clk),
    .test_mode(test_mode),
    .men(tag_enable),
    .wen(tag_write),
    .ren(~tag_write),
    .addr(tag_write ? miss_pc[10:5] : fetch_pc[10:5]),
    .din({1'b0, miss_pc[31:11], miss_pc[31:11], miss_pc[31:11]}),
    .bit_mask(tag_mask),
    .dout(tag_dout),
    .bist_en(bist_cmd.select[2]),
    .bist_men(bist_cmd.men),
    .bist_wen(bist_cmd.wen),
    .bist_ren(bist_cmd.ren),
    .bist_addr(bist_cmd.addr[5:0]),
    .bist_din(bist_cmd.din)
  );

  assign bist_dout[0] = way0_dout;
  assign bist_dout[1] = way1_dout;
  assign bist_dout[2] = tag_dout;

  // tag compare and way select
  logic [5:0] lookup_set;
  logic hit0;
  logic hit1;
  logic [31:0] word0;
  logic [31:0] word1;

  assign lookup_set = pc_q2[10:5];
  assign hit0 = valid0[lookup_set] & (tag_dout[20:0] == pc_q2[31:11]);
  assign hit1 = valid1[lookup_set] & (tag_dout[41:21] == pc_q2[31:11]);
  assign word0 = half_q2 ? way0_dout[63:32] : way0_dout[31:0];
  assign word1 = half_q2 ? way1_dout[63:32] : way1_dout[31:0];
  assign fetch_hit = hit0 | hit1;
  assign fetch_instr = hit1 ? word1 : word0;

  // miss handling
  logic [5:0] miss_set;

  assign miss_set = miss_pc[10:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      miss_pc <= '0;
      miss_way <= 1'b0;
      fill_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          // follow the D stage address, so only the state waits for the late miss decision
          miss_pc <= fetch_miss_pc;

          // refill an empty way first, else the least recently used
          if (~valid0[fetch_miss_pc[10:5]]) begin
            miss_way <= 1'b0;
          end else if (~valid1[fetch_miss_pc[10:5]]) begin
            miss_way <= 1'b1;
          end else begin
            miss_way <= lru[fetch_miss_pc[10:5]];
          end
          if (fetch_miss) begin
            state <= TAG;
          end
        end
        TAG: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (ic_miss_ready) begin
            state <= FILL;
            fill_count <= 3'd0;
          end
        end
        default: begin
          if (refill_take) begin
            fill_count <= fill_count + 3'd1;
            if (fill_count == 3'd7) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign ic_miss_valid = (state == REQUEST);
  assign ic_miss_line = miss_pc[23:5];
  assign ic_miss_word = miss_pc[4:2];

  // valid and replacement bits
  logic fill_done;

  assign fill_done = refill_take & (fill_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= '0;
      valid1 <= '0;
      lru <= '0;
    end else begin
      if (fetch_invalidate) begin
        valid0 <= '0;
        valid1 <= '0;
      end else if (tag_write) begin
        valid0[miss_set] <= valid0[miss_set] & miss_way;
        valid1[miss_set] <= valid1[miss_set] & ~miss_way;
      end else if (fill_done) begin
        valid0[miss_set] <= valid0[miss_set] | ~miss_way;
        valid1[miss_set] <= valid1[miss_set] | miss_way;
      end
      if (fill_done) begin
        lru[miss_set] <= ~miss_way;
      end else if (fetch_hit & read_q2) begin
        lru[lookup_set] <= hit0;
      end
    end
  end

endmodule
