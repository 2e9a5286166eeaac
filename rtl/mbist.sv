// March C- memory test of the ten SRAMs

module mbist
  import zillah_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic reg_start,
  input  logic pin_start,
  output bist_cmd_t bist_cmd,
  input  logic [2:0][63:0] ic_dout,
  input  logic [2:0][63:0] dc_dout,
  input  logic [3:0][31:0] bank_dout,
  output logic done,
  output logic fail
);

  localparam int SRAMS = 10;
  localparam int LAST_ELEMENT = 5;
  localparam int PIPE = 4;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    TEST = 2'd1,
    DRAIN = 2'd2
  } state_t;

  state_t state;
  logic [3:0] sram;
  logic [2:0] element;
  logic [7:0] address;
  logic second_op;
  logic [2:0] drain_count;

  logic pin_sync;
  logic pin_seen;
  logic start;

  logic [7:0] last_address;
  logic element_has_write;
  logic element_has_read;
  logic element_down;
  logic read_value;
  logic write_value;
  logic op_read;
  logic op_write;
  logic op_value;
  logic address_done;
  logic element_done;

  logic [PIPE-1:0] check_pipe;
  logic [PIPE-1:0] value_pipe;
  logic [3:0] sram_pipe [PIPE];
  logic [63:0] selected_dout;
  logic [63:0] expected;
  logic [63:0] width_mask;

  // Start from the register, or from the pin in test mode
  sync_2ff #(.WIDTH(1)) u_pin_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pin_start & test_mode),
    .q(pin_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_seen <= 1'b0;
    end else begin
      pin_seen <= pin_sync;
    end
  end

  assign start = reg_start || (pin_sync && !pin_seen);

  // Sizes: the tag SRAMs have 64 words, the rest 256
  assign last_address = (sram == 4'd2 || sram == 4'd5) ? 8'd63 : 8'd255;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  always_comb begin
    element_has_read = (element != 3'd0);
    element_has_write = (element != 3'd0) ? (element != 3'd5) : 1'b1;
    element_down = (element == 3'd3) || (element == 3'd4);
    read_value = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
  end

  assign op_read = element_has_read && !second_op;
  assign op_write = element_has_write && (second_op || !element_has_read);
  assign op_value = op_read ? read_value : write_value;
  assign address_done = op_write || !element_has_write;
  assign element_done = address_done && (element_down ? (address == 8'd0) : (address == last_address));

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sram <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= TEST;
            sram <= '0;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
            done <= 1'b0;
          end
        end
        TEST: begin
          if (element_has_read && element_has_write && !second_op) begin
            second_op <= 1'b1;
          end else if (!element_done) begin
            second_op <= 1'b0;
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'(LAST_ELEMENT)) begin
            second_op <= 1'b0;
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
          end else begin
            second_op <= 1'b0;
            state <= DRAIN;
            drain_count <= 3'(PIPE);
          end
        end
        DRAIN: begin
          if (drain_count != '0) begin
            drain_count <= drain_count - 3'd1;
          end else if (sram != 4'(SRAMS - 1)) begin
            state <= TEST;
            sram <= sram + 4'd1;
            element <= '0;
            address <= '0;
          end else begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command register, held on the selected SRAM through the drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd <= '0;
    end else begin
      bist_cmd.select <= (state == IDLE) ? '0 : 10'(1) << sram;
      bist_cmd.men <= (state == TEST);
      bist_cmd.wen <= (state == TEST) && op_write;
      bist_cmd.ren <= (state == TEST) && op_read;
      bist_cmd.addr <= address;
      bist_cmd.din <= {64{op_value}};
    end
  end

  // Expected values follow the read through the SRAM and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= '0;
      value_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[PIPE-2:0], (state == TEST) && op_read};
      value_pipe <= {value_pipe[PIPE-2:0], read_value};
    end
  end

  always_ff @(posedge clk) begin
    sram_pipe[0] <= sram;
    for (int i = 1; i < PIPE; i++) begin
      sram_pipe[i] <= sram_pipe[i - 1];
    end
  end

  // Register the selected output before the compare
  always_ff @(posedge clk) begin
    case (sram_pipe[2])
      4'd0: selected_dout <= ic_dout[0];
      4'd1: selected_dout <= ic_dout[1];
      4'd2: selected_dout <= ic_dout[2];
      4'd3: selected_dout <= dc_dout[0];
      4'd4: selected_dout <= dc_dout[1];
      4'd5: selected_dout <= dc_dout[2];
      4'd6: selected_dout <= {32'd0, bank_dout[0]};
      4'd7: selected_dout <= {32'd0, bank_dout[1]};
      4'd8: selected_dout <= {32'd0, bank_dout[2]};
      default: selected_dout <= {32'd0, bank_dout[3]};
    endcase
  end

  assign width_mask = (sram_pipe[3] >= 4'd6) ? 64'h0000_0000_ffff_ffff : '1;
  assign expected = {64{value_pipe[3]}} & width_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start && state == IDLE) begin
      fail <= 1'b0;
    end else if (check_pipe[3] && ((selected_dout & width_mask) != expected)) begin
      fail <= 1'b1;
    end
  end

  // Each flag holds for the cycle after it changes, which the two-cycle
  // path from the flags to their test pins relies on
  assert property (@(posedge clk) disable iff (!rst_n) $changed(done) |=> $stable(done));
  assert property (@(posedge clk) disable iff (!rst_n) $changed(fail) |=> $stable(fail));

endmodule
