// SDRAM pad logic

module sdram_io
  import zillah_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,

  // command phase, high in the cycle at whose end the pads load
  output logic sdram_phase,

  // command register of the scheduler
  input  logic cmd_ras_n,
  input  logic cmd_cas_n,
  input  logic cmd_we_n,
  input  logic [1:0] cmd_ba,
  input  logic [11:0] cmd_a,
  input  logic cmd_to_cache,
  input  logic cmd_dcache,
  input  logic [LINE_W-1:0] cmd_buf_line,
  input  logic [2:0] cmd_word,

  // write line staging
  input  logic stage_valid,
  input  logic [LINE_W-1:0] stage_line,
  output logic stage_ready,
  output logic wr_low_ready,
  output logic wr_high_ready,

  // SDRAM port of the buffer banks
  output logic sb_fetch_valid,
  output logic [LINE_W-1:0] sb_fetch_line,
  input  logic sb_fetch_ready,
  input  logic sb_word_valid,
  input  logic [2:0] sb_word_index,
  input  logic [31:0] sb_word_data,
  input  logic [3:0] sb_word_byte_en,
  output logic sb_fill_valid,
  output logic [LINE_W-1:0] sb_fill_line,
  output logic [2:0] sb_fill_word,
  output logic [31:0] sb_fill_data,
  input  logic sb_fill_ready,

  // refill words to the caches
  output logic refill_valid,
  output logic refill_dcache,
  output logic [2:0] refill_word,
  output logic [31:0] refill_data,

  // pads
  output logic sd_clk,
  output logic sd_ras_n,
  output logic sd_cas_n,
  output logic sd_we_n,
  output logic [1:0] sd_ba,
  output logic [11:0] sd_a,
  output logic [1:0] sd_dqm,
  input  logic [15:0] sd_dq_in,
  output logic [15:0] sd_dq_out,
  output logic [15:0] sd_dq_oe
);

  // Forwarded clock and phase
  //
  // sd_clk_toggle drives the sd_clk pad and nothing else, so that the
  // forwarded clock sees the same load as a pad register. phase is an equal
  // copy that carries the load enables. Both take the reset synchronously,
  // like the pad registers, so that a reset ends a high phase of sd_clk only
  // at the core edge where it would fall anyway.
  logic sd_clk_toggle;
  logic phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sd_clk_toggle <= 1'b0;
      phase <= 1'b0;
    end else begin
      sd_clk_toggle <= ~sd_clk_toggle;
      phase <= ~phase;
    end
  end

  assign sd_clk = sd_clk_toggle;
  assign sdram_phase = phase;

  // Decode the commands
  logic cmd_read;
  logic cmd_write;

  assign cmd_read = cmd_ras_n && !cmd_cas_n && cmd_we_n;
  assign cmd_write = cmd_ras_n && !cmd_cas_n && !cmd_we_n;

  // Hold DQM high on every clock that neither carries a write beat nor
  // masks read data. Read data follows DQM by two clocks, so DQM is low for
  // eight clocks from each READ. The high mask keeps a write burst that a
  // reset cut from writing the undriven bus once sd_clk runs again, and
  // covers the clocks between the fall of rst_n and the core reset, in
  // which no new burst starts.
  logic [2:0] read_mask_left;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_mask_left <= 3'd0;
    end else if (phase && cmd_read) begin
      read_mask_left <= 3'd7;
    end else if (phase && read_mask_left != 3'd0) begin
      read_mask_left <= read_mask_left - 3'd1;
    end
  end

  // Staging slots
  logic [1:0] slot_busy;
  logic [1:0][7:0] slot_words;
  logic stage_ptr;
  logic head;
  logic fetching;
  logic receive_slot;
  logic [1:0][7:0][35:0] stage_word;

  logic stage_take;
  logic [7:0] receive_mask;
  logic receive_last;

  assign stage_take = stage_valid && stage_ready;
  assign receive_mask = sb_word_valid ? (8'b1 << sb_word_index) : 8'b0;
  assign receive_last = sb_word_valid && ((slot_words[receive_slot] | receive_mask) == 8'hff);

  // Write beats
  logic write_active;
  logic [2:0] write_beat;
  logic write_slot;
  logic write_half;

  logic beat_start;
  logic beat_on;
  logic beat_slot;
  logic [2:0] beat_word;
  logic beat_high;
  logic [35:0] beat_source;
  logic slot_drained;

  assign beat_start = phase && cmd_write;
  assign beat_on = beat_start || (phase && write_active);
  assign beat_slot = beat_start ? head : write_slot;
  assign beat_word = beat_start ? {cmd_word[2], 2'b00} : {write_half, write_beat[2:1]};
  assign beat_high = beat_start ? 1'b0 : write_beat[0];
  assign beat_source = stage_word[beat_slot][beat_word];
  assign slot_drained = phase && write_active && !beat_start && (write_beat == 3'd7) && write_half;

  // Store the fetched words, one clock gate per word
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    for (genvar w = 0; w < 8; w++) begin : gen_word
      logic word_enable;
      logic word_clk;
      logic [35:0] word_q;

      assign word_enable = sb_word_valid && (receive_slot == 1'(s)) && (sb_word_index == 3'(w));

      clock_gate u_gate (
        .clk(core_clk),
        .enable(word_enable),
        .test_enable(test_mode),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= {sb_word_byte_en, sb_word_data};
      end

      assign stage_word[s][w] = word_q;
    end
  end

  // Track slot occupancy and the fetch
  logic [1:0] slot_busy_next;
  logic [1:0][7:0] slot_words_next;
  logic stage_ptr_next;
  logic head_next;
  logic fetching_next;

  always_comb begin
    slot_busy_next = slot_busy;
    slot_words_next = slot_words;
    stage_ptr_next = stage_ptr;
    head_next = head;
    fetching_next = fetching;

    if (slot_drained) begin
      slot_busy_next[write_slot] = 1'b0;
    end

    if (sb_word_valid) begin
      slot_words_next[receive_slot] = slot_words[receive_slot] | receive_mask;
    end

    if (receive_last) begin
      fetching_next = 1'b0;
    end

    if (stage_take) begin
      slot_busy_next[stage_ptr] = 1'b1;
      slot_words_next[stage_ptr] = 8'b0;
      stage_ptr_next = !stage_ptr;
      fetching_next = 1'b1;
    end

    if (beat_start && cmd_word[2]) begin
      head_next = !head;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      slot_words <= '0;
      stage_ptr <= 1'b0;
      head <= 1'b0;
      fetching <= 1'b0;
      receive_slot <= 1'b0;
      stage_ready <= 1'b0;
      wr_low_ready <= 1'b0;
      wr_high_ready <= 1'b0;
    end else begin
      slot_busy <= slot_busy_next;
      slot_words <= slot_words_next;
      stage_ptr <= stage_ptr_next;
      head <= head_next;
      fetching <= fetching_next;
      if (stage_take) begin
        receive_slot <= stage_ptr;
      end
      stage_ready <= !slot_busy_next[stage_ptr_next] && !fetching_next;
      wr_low_ready <= slot_busy_next[head_next] && (&slot_words_next[head_next][3:0]);
      wr_high_ready <= slot_busy_next[head_next] && (&slot_words_next[head_next][7:4]);
    end
  end

  // Request the line from the buffer
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_fetch_valid <= 1'b0;
      sb_fetch_line <= '0;
    end else if (stage_take) begin
      sb_fetch_valid <= 1'b1;
      sb_fetch_line <= stage_line;
    end else if (sb_fetch_ready) begin
      sb_fetch_valid <= 1'b0;
    end
  end

  // Step through the beats of a write burst
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_beat <= 3'd0;
      write_slot <= 1'b0;
      write_half <= 1'b0;
    end else if (beat_start) begin
      write_active <= 1'b1;
      write_beat <= 3'd1;
      write_slot <= head;
      write_half <= cmd_word[2];
    end else if (phase && write_active) begin
      write_beat <= write_beat + 3'd1;
      if (write_beat == 3'd7) begin
        write_active <= 1'b0;
      end
    end
  end

  // Pad registers
  //
  // Every SDRAM output changes only on the core edge where sd_clk falls,
  // so the SDRAM samples it one core period later. The reset is taken
  // synchronously here, at the core edge where sd_clk stops, so that the
  // pads never change next to an sd_clk rise.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sd_ras_n <= 1'b1;
      sd_cas_n <= 1'b1;
      sd_we_n <= 1'b1;
      sd_ba <= 2'b00;
      sd_a <= 12'd0;
      sd_dqm <= 2'b11;
      sd_dq_oe <= 16'd0;
    end else if (phase) begin
      sd_ras_n <= cmd_ras_n;
      sd_cas_n <= cmd_cas_n;
      sd_we_n <= cmd_we_n;
      sd_ba <= cmd_ba;
      sd_a <= cmd_a;
      if (beat_on) begin
        sd_dqm <= ~(beat_high ? beat_source[35:34] : beat_source[33:32]);
      end else begin
        sd_dqm <= {2{!cmd_read && read_mask_left == 3'd0}};
      end
      sd_dq_oe <= {16{beat_on}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sd_dq_out <= 16'd0;
    end else if (beat_on) begin
      sd_dq_out <= beat_high ? beat_source[31:16] : beat_source[15:0];
    end
  end

  // Read capture
  //
  // Read data is taken on the falling edge 2.5 core cycles after the
  // sd_clk edge that launched it, then again on the next rising edge.
  // low_beat keeps the previous beat so that a whole word stands in
  // capture registers.
  logic [15:0] fall_beat;
  logic [15:0] rise_beat;
  logic [15:0] low_beat;

  always_ff @(negedge core_clk) begin
    if (phase) begin
      fall_beat <= sd_dq_in;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase) begin
      rise_beat <= fall_beat;
      low_beat <= rise_beat;
    end
  end

  assign refill_data = {rise_beat, low_beat};

  // Follow each read burst from its command to its last beat
  typedef struct packed {
    logic to_cache;
    logic dcache;
    logic [LINE_W-1:0] buf_line;
    logic [2:0] word;
  } read_tag_t;

  logic pending_valid;
  logic [1:0] pending_count;
  read_tag_t pending_tag;
  logic capture_valid;
  logic [2:0] capture_beat;
  read_tag_t capture_tag;

  logic capture_start;
  logic word_done;
  logic [2:0] done_word;

  assign capture_start = phase && pending_valid && (pending_count == 2'd0);
  assign word_done = phase && capture_valid && !capture_beat[0];
  assign done_word = {capture_tag.word[2], capture_tag.word[1:0] + capture_beat[2:1]};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_count <= 2'd0;
      pending_tag <= '0;
    end else if (phase && cmd_read) begin
      pending_valid <= 1'b1;
      pending_count <= 2'd2;
      pending_tag <= {cmd_to_cache, cmd_dcache, cmd_buf_line, cmd_word};
    end else if (capture_start) begin
      pending_valid <= 1'b0;
    end else if (phase && pending_valid) begin
      pending_count <= pending_count - 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_beat <= 3'd0;
      capture_tag <= '0;
    end else if (capture_start) begin
      capture_valid <= 1'b1;
      capture_beat <= 3'd0;
      capture_tag <= pending_tag;
    end else if (phase && capture_valid) begin
      capture_beat <= capture_beat + 3'd1;
      if (capture_beat == 3'd7) begin
        capture_valid <= 1'b0;
      end
    end
  end

  // Hand each completed word to the cache or the buffer
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_valid <= 1'b0;
      refill_dcache <= 1'b0;
      refill_word <= 3'd0;
    end else begin
      refill_valid <= word_done && capture_tag.to_cache;
      if (word_done && capture_tag.to_cache) begin
        refill_dcache <= capture_tag.dcache;
        refill_word <= done_word;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_fill_valid <= 1'b0;
      sb_fill_line <= '0;
      sb_fill_word <= 3'd0;
    end else if (word_done && !capture_tag.to_cache) begin
      sb_fill_valid <= 1'b1;
      sb_fill_line <= capture_tag.buf_line;
      sb_fill_word <= done_word;
    end else if (sb_fill_ready) begin
      sb_fill_valid <= 1'b0;
    end
  end

  // The odd beat is still in fall_beat at this edge.
  always_ff @(posedge core_clk) begin
    if (word_done && !capture_tag.to_cache) begin
      sb_fill_data <= {fall_beat, rise_beat};
    end
  end

  // The reset loads the pad registers in either phase, but it also holds
  // sd_clk low, so the check starts one clock after the reset ends
  logic reset_settled;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_settled <= 1'b0;
    end else begin
      reset_settled <= 1'b1;
    end
  end

  // Pad registers load only where sd_clk falls
  property pad_phase(logic [15:0] value);
    @(posedge core_clk) disable iff (!rst_n || !reset_settled)
      !$stable(value) |-> $past(sd_clk_toggle);
  endproperty

  assert property (pad_phase(16'(sd_ras_n)));
  assert property (pad_phase(16'(sd_cas_n)));
  assert property (pad_phase(16'(sd_we_n)));
  assert property (pad_phase(16'(sd_ba)));
  assert property (pad_phase(16'(sd_a)));
  assert property (pad_phase(16'(sd_dqm)));
  assert property (pad_phase(sd_dq_out));
  assert property (pad_phase(sd_dq_oe));

  // Capture registers load only in their phase
  assert property (pad_phase(rise_beat));
  assert property (pad_phase(low_beat));
  assert property (@(negedge core_clk) disable iff (!rst_n || !reset_settled)
    !$stable(fall_beat) |-> $past(sd_clk_toggle));

  assert property (@(posedge core_clk) disable iff (!rst_n)
    phase == sd_clk_toggle);

  // Staging and reads must be in step with the commands
  assert property (@(posedge core_clk) disable iff (!rst_n)
    beat_start |-> slot_busy[head] && (cmd_word[2] ? (&slot_words[head][7:4]) : (&slot_words[head][3:0])));
  assert property (@(posedge core_clk) disable iff (!rst_n)
    beat_start |-> !write_active);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    sb_word_valid |-> fetching);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    (phase && cmd_read) |-> !pending_valid);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    (word_done && !capture_tag.to_cache) |-> !sb_fill_valid || sb_fill_ready);

endmodule
