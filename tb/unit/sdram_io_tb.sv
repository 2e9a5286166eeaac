// SDRAM pad logic bench

module sdram_io_tb;
  import zillah_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // Command register, driven as the scheduler would
  logic cmd_ras_n = 1'b1;
  logic cmd_cas_n = 1'b1;
  logic cmd_we_n = 1'b1;
  logic [1:0] cmd_ba = '0;
  logic [11:0] cmd_a = '0;
  logic cmd_to_cache = 1'b0;
  logic cmd_dcache = 1'b0;
  logic [LINE_W-1:0] cmd_buf_line = '0;
  logic [2:0] cmd_word = '0;

  logic stage_valid = 1'b0;
  logic [LINE_W-1:0] stage_line = '0;
  logic stage_ready;
  logic wr_low_ready;
  logic wr_high_ready;
  logic phase;

  logic sb_fetch_valid;
  logic [LINE_W-1:0] sb_fetch_line;
  logic sb_fetch_ready = 1'b1;
  logic sb_word_valid = 1'b0;
  logic [2:0] sb_word_index = '0;
  logic [31:0] sb_word_data = '0;
  logic [3:0] sb_word_byte_en = '0;
  logic sb_fill_valid;
  logic [LINE_W-1:0] sb_fill_line;
  logic [2:0] sb_fill_word;
  logic [31:0] sb_fill_data;
  logic sb_fill_ready = 1'b0;

  logic refill_valid;
  logic refill_dcache;
  logic [2:0] refill_word;
  logic [31:0] refill_data;

  logic sd_clk;
  logic sd_ras_n;
  logic sd_cas_n;
  logic sd_we_n;
  logic [1:0] sd_ba;
  logic [11:0] sd_a;
  logic [1:0] sd_dqm;
  logic [15:0] sd_dq_in;
  logic [15:0] sd_dq_out;
  logic [15:0] sd_dq_oe;

  sd_timing_t timing;

  assign timing = '{t_rcd: 4'd2, t_rp: 4'd2, t_ras: 4'd3, t_rc: 4'd5, t_wr: 4'd2,
                    t_rrd: 4'd2, t_rfc: 4'd5, t_refi: 12'd1033};

  sdram_io dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .sdram_phase(phase),
    .cmd_ras_n(cmd_ras_n),
    .cmd_cas_n(cmd_cas_n),
    .cmd_we_n(cmd_we_n),
    .cmd_ba(cmd_ba),
    .cmd_a(cmd_a),
    .cmd_to_cache(cmd_to_cache),
    .cmd_dcache(cmd_dcache),
    .cmd_buf_line(cmd_buf_line),
    .cmd_word(cmd_word),
    .stage_valid(stage_valid),
    .stage_line(stage_line),
    .stage_ready(stage_ready),
    .wr_low_ready(wr_low_ready),
    .wr_high_ready(wr_high_ready),
    .sb_fetch_valid(sb_fetch_valid),
    .sb_fetch_line(sb_fetch_line),
    .sb_fetch_ready(sb_fetch_ready),
    .sb_word_valid(sb_word_valid),
    .sb_word_index(sb_word_index),
    .sb_word_data(sb_word_data),
    .sb_word_byte_en(sb_word_byte_en),
    .sb_fill_valid(sb_fill_valid),
    .sb_fill_line(sb_fill_line),
    .sb_fill_word(sb_fill_word),
    .sb_fill_data(sb_fill_data),
    .sb_fill_ready(sb_fill_ready),
    .refill_valid(refill_valid),
    .refill_dcache(refill_dcache),
    .refill_word(refill_word),
    .refill_data(refill_data),
    .sd_clk(sd_clk),
    .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n),
    .sd_ba(sd_ba),
    .sd_a(sd_a),
    .sd_dqm(sd_dqm),
    .sd_dq_in(sd_dq_in),
    .sd_dq_out(sd_dq_out),
    .sd_dq_oe(sd_dq_oe)
  );

  sdram_unit_model #(.CHECK_INIT(1'b0)) u_model (
    .sd_clk(sd_clk),
    .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n),
    .sd_ba(sd_ba),
    .sd_a(sd_a),
    .sd_dqm(sd_dqm),
    .sd_dq_out(sd_dq_out),
    .sd_dq_oe(sd_dq_oe),
    .sd_dq_in(sd_dq_in),
    .timing(timing)
  );

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL: %s", text);
    end
  endtask

  // Line contents held by the fake buffer
  logic [31:0] line_data [128][8];
  logic [3:0] line_mask [128][8];

  // The bench drives and samples on the falling edge, away from the
  // registers' edge.

  // Answer each fetch with its eight words in a shuffled order
  initial begin
    forever begin
      @(negedge clk);
      if (sb_fetch_valid && sb_fetch_ready) begin
        int order [8];
        logic [LINE_W-1:0] line;
        line = sb_fetch_line;
        for (int i = 0; i < 8; i++) begin
          order[i] = i;
        end
        order.shuffle();
        @(negedge clk);
        sb_fetch_ready = 1'b0;
        for (int i = 0; i < 8; i++) begin
          repeat ($urandom_range(2, 0)) @(negedge clk);
          sb_word_valid = 1'b1;
          sb_word_index = 3'(order[i]);
          sb_word_data = line_data[line][order[i]];
          sb_word_byte_en = line_mask[line][order[i]];
          @(negedge clk);
          sb_word_valid = 1'b0;
        end
        sb_fetch_ready = 1'b1;
      end
    end
  end

  // Take fill words within three cycles, as the bank rotation does
  logic [31:0] fill_got [128][8];
  int fills = 0;
  int fill_wait = 0;

  always @(posedge clk) begin
    if (sb_fill_valid && sb_fill_ready) begin
      fill_got[sb_fill_line][sb_fill_word] <= sb_fill_data;
      fills <= fills + 1;
    end
  end

  always @(negedge clk) begin
    if (sb_fill_valid && !sb_fill_ready) begin
      fill_wait++;
      sb_fill_ready = (fill_wait >= 3) || ($urandom_range(1, 0) == 1);
    end else begin
      fill_wait = 0;
      sb_fill_ready = 1'b0;
    end
  end

  // Record refill words in arrival order
  logic [2:0] refill_order [$];
  logic [31:0] refill_values [$];
  longint first_refill_cycle = -1;

  always @(negedge clk) begin
    if (refill_valid) begin
      refill_order.push_back(refill_word);
      refill_values.push_back(refill_data);
      if (first_refill_cycle < 0) begin
        first_refill_cycle = cycle;
      end
    end
  end

  // Drive one command in the next command slot
  task automatic slot(input logic [2:0] command, input logic [1:0] bank, input logic [11:0] address,
                      input logic to_cache, input logic [LINE_W-1:0] buf_line, input logic [2:0] word);
    @(negedge clk iff !phase);
    cmd_ras_n = command[2];
    cmd_cas_n = command[1];
    cmd_we_n = command[0];
    cmd_ba = bank;
    cmd_a = address;
    cmd_to_cache = to_cache;
    cmd_dcache = 1'b1;
    cmd_buf_line = buf_line;
    cmd_word = word;
  endtask

  task automatic idle(input int slots);
    repeat (slots) begin
      slot(3'b111, 2'b00, 12'd0, 1'b0, '0, 3'd0);
    end
  endtask

  task automatic stage(input logic [LINE_W-1:0] line);
    @(negedge clk);
    stage_valid = 1'b1;
    stage_line = line;
    while (!stage_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    stage_valid = 1'b0;
  endtask

  function automatic logic [11:0] column_address(input logic [4:0] column_high, input logic [2:0] word);
    return {3'b000, column_high, word, 1'b0};
  endfunction

  // Expected word in SDRAM after a masked write over fresh contents
  function automatic logic [31:0] merged(input logic [1:0] bank, input logic [11:0] row,
                                         input logic [4:0] column_high, input int line, input int word);
    logic [31:0] old;
    logic [31:0] result;
    old[15:0] = u_model.fresh(u_model.cell_address(bank, row, {column_high, 3'(word), 1'b0}));
    old[31:16] = u_model.fresh(u_model.cell_address(bank, row, {column_high, 3'(word), 1'b1}));
    for (int b = 0; b < 4; b++) begin
      result[8*b+:8] = line_mask[line][word][b] ? line_data[line][word][8*b+:8] : old[8*b+:8];
    end
    return result;
  endfunction

  localparam logic [2:0] ACT = 3'b011;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] WRITE = 3'b100;
  localparam logic [2:0] PRE = 3'b010;

  int oe_run = 0;
  int oe_longest = 0;

  always @(posedge sd_clk) begin
    if (sd_dq_oe[0]) begin
      oe_run <= oe_run + 1;
      if (oe_run + 1 > oe_longest) begin
        oe_longest <= oe_run + 1;
      end
    end else begin
      oe_run <= 0;
    end
  end

  // Shortest high and low phases of the forwarded clock while measuring
  bit measure_clock = 1'b0;
  realtime sd_edge_time = 0.0;
  realtime sd_high_shortest = 1.0e6;
  realtime sd_low_shortest = 1.0e6;

  always @(sd_clk) begin
    if (measure_clock && sd_edge_time > 0.0) begin
      if (sd_clk === 1'b0 && $realtime - sd_edge_time < sd_high_shortest) begin
        sd_high_shortest = $realtime - sd_edge_time;
      end
      if (sd_clk === 1'b1 && $realtime - sd_edge_time < sd_low_shortest) begin
        sd_low_shortest = $realtime - sd_edge_time;
      end
    end
    sd_edge_time = $realtime;
  end

  // Reset the unit in one of three ways and check that sd_clk stays low in
  // reset and runs again from the first core edge after it
  task automatic reset_pulse(input int kind);
    int low_seen;
    int toggles;
    logic last_clk;

    if (kind < 2) begin
      // at 0.2 ns after a core edge, as core_reset_q drives it, with sd_clk
      // just risen (kind 0) or just fallen (kind 1)
      do begin
        @(posedge clk);
        #0.2;
      end while (sd_clk != (kind == 0));
    end else begin
      // at any time, as when both pins fall together
      @(posedge clk);
      #($urandom_range(7400, 1) / 1000.0);
    end
    rst_n = 1'b0;

    // a high phase in progress still ends at its own edge
    @(posedge clk);
    low_seen = 0;
    repeat (6) begin
      @(negedge clk);
      low_seen += (sd_clk == 1'b0);
    end
    check(low_seen == 6, $sformatf("sd_clk low in reset at %0d of 6 core clocks", low_seen));
    check(sd_ras_n && sd_cas_n && sd_we_n && sd_dqm == 2'b11 && sd_dq_oe == 16'd0, "pads NOP in reset");

    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    @(posedge clk);
    #0.2;
    check(sd_clk == 1'b1, "sd_clk rises at the first core edge after the reset");
    toggles = 0;
    last_clk = sd_clk;
    repeat (8) begin
      @(posedge clk);
      #0.2;
      toggles += (sd_clk != last_clk);
      last_clk = sd_clk;
    end
    check(toggles == 8, $sformatf("sd_clk toggles at every core edge after the reset (%0d of 8)", toggles));
  endtask

  initial begin
    longint read_cycle;
    int toggles;
    logic last_clk;

    for (int l = 0; l < 128; l++) begin
      for (int w = 0; w < 8; w++) begin
        line_data[l][w] = $urandom();
        line_mask[l][w] = 4'($urandom());
      end
    end
    line_mask[5][0] = 4'hf;
    line_mask[5][1] = 4'h0;

    repeat (5) @(negedge clk);
    check(sd_clk == 1'b0 && sd_ras_n && sd_cas_n && sd_we_n && sd_dq_oe == 16'd0, "pads idle in reset");
    rst_n = 1'b1;

    // forwarded clock runs at half the core rate
    @(negedge clk);
    toggles = 0;
    last_clk = sd_clk;
    repeat (20) begin
      @(negedge clk);
      if (sd_clk != last_clk) begin
        toggles++;
      end
      last_clk = sd_clk;
    end
    check(toggles == 20, $sformatf("sd_clk toggles every core cycle (%0d of 20)", toggles));
    $display("io: forwarded clock checked");

    // open a row, stage two lines and write them back to back
    slot(ACT, 2'd1, 12'h123, 1'b0, '0, 3'd0);
    idle(2);
    stage(7'd5);
    wait (wr_low_ready);
    check(wr_low_ready, "first half of line 5 staged");
    slot(WRITE, 2'd1, column_address(5'd3, 3'd0), 1'b0, '0, 3'd0);
    fork
      stage(7'd6);
    join_none
    idle(7);
    check(wr_high_ready, "second half of line 5 staged in time");
    slot(WRITE, 2'd1, column_address(5'd3, 3'd4), 1'b0, '0, 3'd4);
    idle(7);
    check(wr_low_ready, "line 6 staged during the second burst of line 5");
    slot(WRITE, 2'd1, column_address(5'd4, 3'd0), 1'b0, '0, 3'd0);
    idle(7);
    slot(WRITE, 2'd1, column_address(5'd4, 3'd4), 1'b0, '0, 3'd4);
    idle(9);
    check(oe_longest == 32, $sformatf("four write bursts with no gap (%0d clocks driven)", oe_longest));
    check(u_model.write_beats == 32, $sformatf("32 beats written (%0d)", u_model.write_beats));
    check(u_model.masked_bytes > 0, "byte masks reach DQM");
    $display("io: two write lines streamed, %0d bytes masked", u_model.masked_bytes);

    // read line 5 back into buffer line 9
    slot(READ, 2'd1, column_address(5'd3, 3'd0), 1'b0, 7'd9, 3'd0);
    idle(7);
    slot(READ, 2'd1, column_address(5'd3, 3'd4), 1'b0, 7'd9, 3'd4);
    idle(12);
    repeat (8) begin
      if (fills < 8) begin
        @(negedge clk);
      end
    end
    check(fills == 8, $sformatf("eight fill words (%0d)", fills));
    for (int w = 0; w < 8; w++) begin
      check(fill_got[9][w] == merged(2'd1, 12'h123, 5'd3, 5, w),
            $sformatf("fill word %0d: %08h, expected %08h", w, fill_got[9][w], merged(2'd1, 12'h123, 5'd3, 5, w)));
    end
    $display("io: buffer read checked");

    // refill line 6 from critical word 6
    slot(READ, 2'd1, column_address(5'd4, 3'd6), 1'b1, '0, 3'd6);
    read_cycle = cycle;
    idle(7);
    slot(READ, 2'd1, column_address(5'd4, 3'd2), 1'b1, '0, 3'd2);
    idle(12);
    check(refill_order.size() == 8, $sformatf("eight refill words (%0d)", refill_order.size()));
    if (refill_order.size() == 8) begin
      logic [2:0] expected [8];
      expected = '{3'd6, 3'd7, 3'd4, 3'd5, 3'd2, 3'd3, 3'd0, 3'd1};
      for (int i = 0; i < 8; i++) begin
        check(refill_order[i] == expected[i], $sformatf("refill word %0d is %0d, expected %0d", i, refill_order[i], expected[i]));
        check(refill_values[i] == merged(2'd1, 12'h123, 5'd4, 6, int'(expected[i])),
              $sformatf("refill data of word %0d", expected[i]));
      end
    end
    $display("FIGURE io_read_cycles %0d", first_refill_cycle - read_cycle);
    check(first_refill_cycle - read_cycle == 10, "critical word in the tenth cycle after the command register");

    slot(PRE, 2'd1, 12'd0, 1'b0, '0, 3'd0);
    idle(4);

    // every sd_clk phase lasts a whole core period across core resets
    $display("io: core resets against the forwarded clock");
    measure_clock = 1'b1;
    for (int trial = 0; trial < 24; trial++) begin
      reset_pulse(trial < 4 ? trial % 2 : 2);
      idle(2);
    end
    measure_clock = 1'b0;
    $display("io: shortest sd_clk high %0.3f ns, low %0.3f ns", sd_high_shortest, sd_low_shortest);
    check(sd_high_shortest > 7.499, $sformatf("sd_clk high for %0.3f ns at a reset, expected 7.5 ns", sd_high_shortest));
    check(sd_low_shortest > 7.499, $sformatf("sd_clk low for %0.3f ns at a reset, expected 7.5 ns or more", sd_low_shortest));

    check(u_model.errors == 0, $sformatf("SDRAM model found %0d errors", u_model.errors));
    $display("io: %0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS sdram_io_tb");
    end else begin
      $display("FAIL sdram_io_tb");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("FAIL sdram_io_tb: watchdog");
    $finish;
  end

endmodule
