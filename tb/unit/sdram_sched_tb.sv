// SDRAM scheduler bench

module sdram_sched_tb;

  // SD_TIMING as the host writes it for a PC133 part: the reset value with
  // tRAS, tRC and tRFC raised to 4, 6 and 6 clocks. Five clocks are 66.7 ns
  // at 75 MHz, short of a 67.5 ns row or refresh cycle.
  localparam logic [31:0] SD_TIMING_PC133 = 32'h0622_6422;

  localparam logic [31:0] SD_TIMING_RESET = 32'h0522_5322;
  localparam logic [31:0] SD_REFRESH_RESET = 32'h0000_0409;

  // tRCD 11 with tRAS 1, which the sweep runs start from
  localparam logic [31:0] SD_TIMING_LONG_RCD = 32'h0522_612B;

  // Core clock periods of the two speed grades, in picoseconds
  localparam int CORE_PS_133 = 7500;
  localparam int CORE_PS_150 = 6667;

  localparam int RUNS = 8;

  bit done [RUNS];
  int failed [RUNS];
  int checked [RUNS];

  // Run both values at both SDRAM clocks
  sdram_sched_run #(.CORE_PS(CORE_PS_133), .SD_TIMING(SD_TIMING_RESET), .SD_REFRESH(SD_REFRESH_RESET))
    u_run_133_reset (.done(done[0]), .failed(failed[0]), .checked(checked[0]));

  sdram_sched_run #(.CORE_PS(CORE_PS_133), .SD_TIMING(SD_TIMING_PC133), .SD_REFRESH(SD_REFRESH_RESET))
    u_run_133_pc133 (.done(done[1]), .failed(failed[1]), .checked(checked[1]));

  sdram_sched_run #(.CORE_PS(CORE_PS_150), .SD_TIMING(SD_TIMING_PC133), .SD_REFRESH(SD_REFRESH_RESET))
    u_run_150_pc133 (.done(done[2]), .failed(failed[2]), .checked(checked[2]));

  // The reset value at 75 MHz is short of the part's tRFC, and the model
  // must say so. Its tRAS is short too, but a row always carries tRCD and
  // a burst before its precharge, so no PRECHARGE may come within 45 ns.
  sdram_sched_run #(.CORE_PS(CORE_PS_150), .SD_TIMING(SD_TIMING_RESET), .SD_REFRESH(SD_REFRESH_RESET),
                    .EXPECT_PART_SHORT(1'b1))
    u_run_150_reset (.done(done[3]), .failed(failed[3]), .checked(checked[3]));

  // SD_TIMING anywhere in each field's range, with PCI traffic
  sdram_sched_run #(.CORE_PS(CORE_PS_133), .SD_TIMING(SD_TIMING_LONG_RCD), .SD_REFRESH(SD_REFRESH_RESET),
                    .SWEEP_SEED(1))
    u_sweep_133 (.done(done[4]), .failed(failed[4]), .checked(checked[4]));

  sdram_sched_run #(.CORE_PS(CORE_PS_150), .SD_TIMING(SD_TIMING_LONG_RCD), .SD_REFRESH(SD_REFRESH_RESET),
                    .SWEEP_SEED(2))
    u_sweep_150 (.done(done[5]), .failed(failed[5]), .checked(checked[5]));

  // Forced refreshes at t_refi 24 to 47 with traffic in one row of bank 0
  sdram_sched_run #(.CORE_PS(CORE_PS_133), .SD_TIMING(SD_TIMING_RESET), .SD_REFRESH(SD_REFRESH_RESET),
                    .REFRESH_CASE(1'b1))
    u_refresh_133 (.done(done[6]), .failed(failed[6]), .checked(checked[6]));

  sdram_sched_run #(.CORE_PS(CORE_PS_150), .SD_TIMING(SD_TIMING_PC133), .SD_REFRESH(SD_REFRESH_RESET),
                    .REFRESH_CASE(1'b1))
    u_refresh_150 (.done(done[7]), .failed(failed[7]), .checked(checked[7]));

  initial begin
    int total_failed;
    int total_checks;
    for (int r = 0; r < RUNS; r++) begin
      wait (done[r]);
    end
    total_failed = 0;
    total_checks = 0;
    for (int r = 0; r < RUNS; r++) begin
      total_failed += failed[r];
      total_checks += checked[r];
    end
    if (total_failed == 0) begin
      $display("PASS sdram_sched_tb: %0d runs, %0d checks", RUNS, total_checks);
    end else begin
      $display("FAIL sdram_sched_tb: %0d of %0d checks failed", total_failed, total_checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL sdram_sched_tb: watchdog");
    $finish;
  end

endmodule

// One run of the scheduler and the pads at one clock and SD_TIMING value
module sdram_sched_run
  import zillah_pkg::*;
#(
  parameter int CORE_PS = 7500,
  parameter logic [31:0] SD_TIMING = 32'h0522_5322,
  parameter logic [31:0] SD_REFRESH = 32'h0000_0409,
  parameter bit EXPECT_PART_SHORT = 1'b0,

  // nonzero for a run of PCI traffic and random SD_TIMING values instead
  // of the standard sequence
  parameter int SWEEP_SEED = 0,

  // set for a run of forced refreshes at short t_refi values
  parameter bit REFRESH_CASE = 1'b0
) (
  output bit done,
  output int failed,
  output int checked
);

  localparam real SD_NS = 2.0 * real'(CORE_PS) / 1000.0;

  // Fields as the register holds them
  function automatic sd_timing_t timing_from(input logic [31:0] value, input logic [31:0] refresh);
    sd_timing_t fields;
    fields.t_rcd = value[3:0];
    fields.t_rp = value[7:4];
    fields.t_ras = value[11:8];
    fields.t_rc = value[15:12];
    fields.t_wr = value[19:16];
    fields.t_rrd = value[23:20];
    fields.t_rfc = value[27:24];
    fields.t_refi = refresh[11:0];
    return fields;
  endfunction

  localparam sd_timing_t PROGRAMMED = timing_from(SD_TIMING, SD_REFRESH);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  realtime release_time = 0;
  string tag;

  // Split an odd period by a picosecond, so that sd_clk keeps it exactly
  always begin
    #(real'(CORE_PS / 2) / 1000.0);
    clk = 1'b1;
    #(real'((CORE_PS + 1) / 2) / 1000.0);
    clk = 1'b0;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Queue port and timing registers
  logic sq_valid = 1'b0;
  sched_req_t sq_req = '0;
  logic sq_ready;
  sd_timing_t timing = PROGRAMMED;

  // Between the two units
  logic phase;
  logic cmd_ras_n;
  logic cmd_cas_n;
  logic cmd_we_n;
  logic [1:0] cmd_ba;
  logic [11:0] cmd_a;
  logic cmd_to_cache;
  logic cmd_dcache;
  logic [LINE_W-1:0] cmd_buf_line;
  logic [2:0] cmd_word;
  logic stage_valid;
  logic [LINE_W-1:0] stage_line;
  logic stage_ready;
  logic wr_low_ready;
  logic wr_high_ready;

  // Buffer and cache ports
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

  // Pads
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

  sdram_sched dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .sq_valid(sq_valid),
    .sq_req(sq_req),
    .sq_ready(sq_ready),
    .sd_timing(timing),
    .sdram_phase(phase),
    .stop(1'b0),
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
    .wr_high_ready(wr_high_ready)
  );

  sdram_io u_io (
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

  sdram_unit_model #(.CLOCK_NS(SD_NS)) u_model (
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

  assign failed = errors;
  assign checked = checks;

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL: %s: %s", tag, text);
    end
  endtask

  // Reference contents of SDRAM, in arrival order
  typedef logic [31:0] line_words_t [8];
  line_words_t reference [int];

  function automatic logic [31:0] fresh_word(input logic [23:5] line, input int word);
    logic [31:0] value;
    value[15:0] = u_model.fresh(u_model.cell_address(line[11:10], line[23:12], {line[9:5], 3'(word), 1'b0}));
    value[31:16] = u_model.fresh(u_model.cell_address(line[11:10], line[23:12], {line[9:5], 3'(word), 1'b1}));
    return value;
  endfunction

  function automatic line_words_t current(input logic [23:5] line);
    line_words_t words;
    if (reference.exists(int'(line))) begin
      return reference[int'(line)];
    end
    for (int w = 0; w < 8; w++) begin
      words[w] = fresh_word(line, w);
    end
    return words;
  endfunction

  // Fake buffer lines
  logic [31:0] buffer_data [128][8];
  logic [3:0] buffer_mask [128][8];
  line_words_t fill_expected [128];
  int fill_count [128];
  int fills_done = 0;
  int next_buffer = 0;
  int completion [$];

  // Refills, one outstanding per cache
  line_words_t refill_expected [2];
  logic [2:0] refill_first [2];
  int refill_seen [2];
  bit refill_busy [2];
  longint refill_start [2];
  longint refill_latency [2];
  logic refill_phase [2];

  // Queued accesses by kind, each with its number in the wait watch below
  longint read_access [128];
  longint refill_access [2];
  longint write_access [int][$];

  // Requests wait here until the queue takes them
  sched_req_t pending [$];
  int accepted = 0;
  longint last_accept_cycle = 0;

  function automatic int take_buffer();
    int line;
    line = next_buffer;
    next_buffer = (next_buffer + 1) % 128;
    return line;
  endfunction

  function automatic logic [23:5] line_at(input int bank, input int row, input int column);
    return {12'(row), 2'(bank), 5'(column)};
  endfunction

  int reads_requested = 0;
  int writes_requested = 0;

  // Write random words under the given masks
  task automatic request_masked(input logic [23:5] line, input logic [7:0][3:0] masks);
    sched_req_t request;
    int buffer;
    writes_requested++;
    buffer = take_buffer();
    for (int w = 0; w < 8; w++) begin
      buffer_data[buffer][w] = $urandom();
      buffer_mask[buffer][w] = masks[w];
    end
    request = '0;
    request.line = line;
    request.write = 1'b1;
    request.buf_line = 7'(buffer);
    pending.push_back(request);
  endtask

  task automatic request_write(input logic [23:5] line, input bit full_mask);
    logic [7:0][3:0] masks;
    for (int w = 0; w < 8; w++) begin
      masks[w] = full_mask ? 4'hf : 4'($urandom());
    end
    request_masked(line, masks);
  endtask

  // Write words first to last of a line, as a posted PCI write leaves it
  task automatic request_posted(input logic [23:5] line, input int first, input int last);
    logic [7:0][3:0] masks;
    for (int w = 0; w < 8; w++) begin
      masks[w] = (w >= first && w <= last) ? 4'hf : 4'h0;
    end
    request_masked(line, masks);
  endtask

  task automatic request_read(input logic [23:5] line);
    sched_req_t request;
    reads_requested++;
    request = '0;
    request.line = line;
    request.buf_line = 7'(take_buffer());
    pending.push_back(request);
  endtask

  task automatic request_refill(input logic [23:5] line, input bit dcache, input logic [2:0] word);
    sched_req_t request;
    request = '0;
    request.line = line;
    request.to_cache = 1'b1;
    request.dcache = dcache;
    request.word = word;
    pending.push_back(request);
  endtask

  // The bench drives on the falling edge and takes transfers on the rising
  // edge, before the registers change.
  bit taken = 1'b0;

  always @(posedge clk) begin
    if (sq_valid && sq_ready) begin
      sched_req_t request;
      line_words_t words;
      request = sq_req;
      words = current(request.line);
      if (request.to_cache) begin
        int c;
        c = int'(request.dcache);
        check(!refill_busy[c], "one refill per cache");
        refill_busy[c] = 1'b1;
        refill_expected[c] = words;
        refill_first[c] = request.word;
        refill_seen[c] = 0;
        refill_start[c] = cycle;
        refill_phase[c] = phase;
      end else if (request.write) begin
        for (int w = 0; w < 8; w++) begin
          for (int b = 0; b < 4; b++) begin
            if (buffer_mask[request.buf_line][w][b]) begin
              words[w][8*b+:8] = buffer_data[request.buf_line][w][8*b+:8];
            end
          end
        end
        reference[int'(request.line)] = words;
      end else begin
        fill_expected[request.buf_line] = words;
        fill_count[request.buf_line] = 0;
      end
      note_accepted(request);
      accepted++;
      last_accept_cycle = cycle;
      taken = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (taken) begin
      void'(pending.pop_front());
      taken = 1'b0;
    end
    sq_valid = (pending.size() > 0);
    if (pending.size() > 0) begin
      sq_req = pending[0];
    end
  end

  // Answer each fetch with its eight words in a shuffled order
  initial begin
    forever begin
      @(negedge clk);
      if (sb_fetch_valid && sb_fetch_ready) begin
        int order [8];
        int line;
        line = int'(sb_fetch_line);
        for (int i = 0; i < 8; i++) begin
          order[i] = i;
        end
        order.shuffle();
        @(negedge clk);
        sb_fetch_ready = 1'b0;
        repeat ($urandom_range(2, 1)) @(negedge clk);
        for (int i = 0; i < 8 && rst_n; i++) begin
          repeat ($urandom_range(1, 0)) @(negedge clk);
          sb_word_valid = 1'b1;
          sb_word_index = 3'(order[i]);
          sb_word_data = buffer_data[line][order[i]];
          sb_word_byte_en = buffer_mask[line][order[i]];
          @(negedge clk);
          sb_word_valid = 1'b0;
        end
        sb_fetch_ready = 1'b1;
      end
    end
  end

  // Take fill words within three cycles, as the bank rotation does
  int fill_wait = 0;

  always @(posedge clk) begin
    if (sb_fill_valid && sb_fill_ready) begin
      int line;
      line = int'(sb_fill_line);
      check(sb_fill_data == fill_expected[line][sb_fill_word],
            $sformatf("fill line %0d word %0d: %08h, expected %08h", line, sb_fill_word, sb_fill_data,
                      fill_expected[line][sb_fill_word]));
      check(int'(sb_fill_word) == fill_count[line], $sformatf("fill line %0d word order", line));
      fill_count[line]++;
      if (fill_count[line] == 8) begin
        fills_done++;
        completion.push_back(line);
        note_completed(read_access[line]);
      end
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

  // Check refill order and data
  always @(negedge clk) begin
    if (refill_valid) begin
      int c;
      logic [2:0] expected;
      int step;
      c = int'(refill_dcache);
      step = refill_seen[c];
      expected = {refill_first[c][2] ^ (step >= 4), refill_first[c][1:0] + 2'(step % 4)};
      check(refill_busy[c], "refill word without a request");
      check(refill_word == expected, $sformatf("refill word %0d is %0d, expected %0d", step, refill_word, expected));
      check(refill_data == refill_expected[c][refill_word],
            $sformatf("refill data of word %0d: %08h, expected %08h", refill_word, refill_data,
                      refill_expected[c][refill_word]));
      if (step == 0) begin
        refill_latency[c] = cycle - refill_start[c];
      end
      refill_seen[c]++;
      if (refill_seen[c] == 8) begin
        refill_busy[c] = 1'b0;
        completion.push_back(200 + c);
        note_completed(refill_access[c]);
      end
    end
  end

  // Watch the command pins
  longint sd_clock = 0;
  longint last_command = 0;
  longint last_column = -100;
  longint first_column = 0;
  logic [11:0] last_refi = 12'd1033;
  longint last_refresh = -100;
  int column_gaps = 0;
  int columns = 0;
  int refresh_owed_max = 0;
  int refresh_owed_at [$];
  int refreshes_run = 0;
  int back_to_back = 0;
  longint write_bursts = 0;
  bit measure = 1'b0;
  bit watch_write = 1'b0;
  int lines_before_write = 0;

  // Refreshes owed as seen at the pins: intervals of t_refi since the first
  // refresh of the watch, less the refreshes after it. The watch starts at
  // a refresh of an idle queue, which leaves none owed.
  bit owed_watch = 1'b0;
  longint owed_start = -1;
  longint owed_last = 0;
  int owed_refreshes = 0;
  int owed_max = 0;
  longint owed_max_clock = 0;
  longint owed_gap_shortest = 0;
  longint owed_gap_longest = 0;
  int owed_gap_short = 0;

  task automatic owed_begin();
    owed_start = -1;
    owed_refreshes = 0;
    owed_max = 0;
    owed_max_clock = 0;
    owed_gap_shortest = 0;
    owed_gap_longest = 0;
    owed_gap_short = 0;
    owed_watch = 1'b1;
  endtask

  function automatic void watch_owed(input bit refresh);
    int owed;
    if (refresh) begin
      if (owed_start < 0) begin
        owed_start = sd_clock;
      end else begin
        // the next refresh waits a quarter of t_refi
        if (owed_gap_shortest == 0 || sd_clock - owed_last < owed_gap_shortest) begin
          owed_gap_shortest = sd_clock - owed_last;
        end
        if (sd_clock - owed_last > owed_gap_longest) begin
          owed_gap_longest = sd_clock - owed_last;
        end
        if (4 * (sd_clock - owed_last) < longint'(timing.t_refi)) begin
          owed_gap_short++;
        end
        owed_refreshes++;
      end
      owed_last = sd_clock;
    end
    if (owed_start >= 0) begin
      owed = int'((sd_clock - owed_start) / longint'(timing.t_refi)) - owed_refreshes;
      if (owed > owed_max) begin
        owed_max = owed;
        owed_max_clock = sd_clock - owed_start;
      end
    end
  endfunction

  // Wait of each queued access, from the queue taking it until its fill,
  // refill or second write burst, in SDRAM clocks
  bit wait_watch = 1'b0;
  longint wait_limit = 0;
  longint wait_longest = 0;
  longint wait_next = 0;
  longint wait_since [longint];
  int wait_over = 0;
  string wait_first_over;

  task automatic waits_begin(input longint limit);
    wait_since.delete();
    write_access.delete();
    wait_limit = limit;
    wait_longest = 0;
    wait_over = 0;
    wait_first_over = "";
    wait_watch = 1'b1;
  endtask

  function automatic void note_accepted(input sched_req_t request);
    longint number;
    if (!wait_watch) begin
      return;
    end
    number = wait_next;
    wait_next++;
    wait_since[number] = sd_clock;
    if (request.to_cache) begin
      refill_access[int'(request.dcache)] = number;
    end else if (request.write) begin
      write_access[int'(request.line)].push_back(number);
    end else begin
      read_access[request.buf_line] = number;
    end
  endfunction

  function automatic void note_completed(input longint number);
    if (wait_watch && wait_since.exists(number)) begin
      if (sd_clock - wait_since[number] > wait_longest) begin
        wait_longest = sd_clock - wait_since[number];
      end
      wait_since.delete(number);
    end
  endfunction

  function automatic void write_done(input logic [23:5] line);
    if (write_access.exists(int'(line)) && write_access[int'(line)].size() > 0) begin
      note_completed(write_access[int'(line)].pop_front());
    end
  endfunction

  // Report the oldest access once it has waited past the limit
  function automatic void watch_waits();
    longint number;
    if (wait_limit > 0 && wait_since.first(number) && sd_clock - wait_since[number] > wait_limit) begin
      if (wait_over == 0) begin
        wait_first_over = $sformatf("an access queued at SDRAM clock %0d still waits %0d clocks later", wait_since[number],
                                    sd_clock - wait_since[number]);
      end
      wait_over++;
      wait_since.delete(number);
    end
  endfunction

  always @(posedge sd_clk) begin
    logic [2:0] command;
    sd_clock++;
    command = {sd_ras_n, sd_cas_n, sd_we_n};
    if (command != 3'b111) begin
      last_command = sd_clock;
    end
    if (command == 3'b101 || command == 3'b100) begin
      if (measure && last_column >= 0 && sd_clock - last_column != 8) begin
        column_gaps++;
      end
      if (measure && last_column < 0) begin
        first_column = sd_clock;
      end
      last_column = sd_clock;
      columns++;
      if (command == 3'b100) begin
        write_bursts++;
        watch_write = 1'b0;
        if (sd_a[3]) begin
          write_done({u_model.bank_row[sd_ba], sd_ba, sd_a[8:4]});
        end
      end else if (watch_write && sd_a[2:0] == 3'd0 && !sd_a[3]) begin
        lines_before_write++;
      end
    end
    if (command == 3'b001 && u_model.init_done) begin
      refreshes_run++;
      if (sd_clock - last_refresh < longint'(timing.t_refi < last_refi ? timing.t_refi : last_refi) / 4) begin
        back_to_back++;
      end
      last_refi = timing.t_refi;
      last_refresh = sd_clock;
    end
    if (owed_watch) begin
      watch_owed(command == 3'b001);
    end
    if (wait_watch) begin
      watch_waits();
    end
  end

  // Count refills read without a queue entry
  int direct_picks = 0;

  always @(posedge clk) begin
    if (dut.take_direct) begin
      direct_picks++;
    end
  end

  // Debt at each refresh, before it is paid
  always @(posedge clk) begin
    if (dut.refresh_issue && dut.running) begin
      refresh_owed_at.push_back(int'(dut.refresh_owed));
    end
  end

  task automatic wait_idle();
    while (pending.size() > 0 || dut.valid != '0 || dut.inflight || refill_busy[0] || refill_busy[1]
           || u_io.capture_valid || u_io.pending_valid || sb_fill_valid) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  // Stream lines and count the gaps between bursts
  task automatic stream_start();
    @(negedge clk);
    column_gaps = 0;
    columns = 0;
    last_column = -100;
    measure = 1'b1;
  endtask

  task automatic stream_stop();
    wait_idle();
    measure = 1'b0;
  endtask

  initial begin
    for (int b = 0; b < 128; b++) begin
      fill_count[b] = 0;
    end
    refill_busy[0] = 1'b0;
    refill_busy[1] = 1'b0;

    tag = $sformatf("%s %0.3f ns %04h_%04h", REFRESH_CASE ? "refresh" : "sched", SD_NS, SD_TIMING[31:16], SD_TIMING[15:0]);
    if (SWEEP_SEED != 0) begin
      u_model.part_checks = 1'b0;
    end
    repeat (4) @(negedge clk);
    check(!sq_ready, "queue closed in reset");
    rst_n = 1'b1;
    release_time = $realtime;

    // Power-up: requests wait behind the 100 us and the init commands
    $display("%s: power-up", tag);
    request_write(line_at(0, 1, 0), 1'b1);
    request_read(line_at(0, 1, 0));
    repeat (200) @(negedge clk);
    check(u_model.first_command < 0, "no command during the power-up wait");
    wait_idle();
    check(u_model.init_done, "mode register loaded");
    check(u_model.first_command_time - release_time >= 100000.0,
          $sformatf("first command %0.3f us after the reset", (u_model.first_command_time - release_time) / 1000.0));
    check(fills_done == 1, "request queued during power-up served");
    $display("%s: init done, first command at SDRAM clock %0d, %0.3f us after the reset", tag,
             u_model.first_command, (u_model.first_command_time - release_time) / 1000.0);

    if (REFRESH_CASE) begin
      refresh_run();
    end else if (SWEEP_SEED != 0) begin
      sweep_run();
    end else begin
      standard_run();
    end
    finish_run();
    done = 1'b1;
  end

  task automatic standard_run();
    longint start_clock;
    longint start_bursts;
    real mbps;

    // Row-hit refill latency from each phase
    $display("%s: refill latency", tag);
    for (int p = 0; p < 2; p++) begin
      request_read(line_at(2, 5, 3));
      wait_idle();
      repeat (p) @(negedge clk);
      request_refill(line_at(2, 5, 9), 1'b1, 3'd6);
      wait_idle();
      $display("FIGURE refill_cycles %0d (%s, queue written in a cycle with phase %0d)", refill_latency[1], tag,
               refill_phase[1]);
      check(refill_latency[1] <= 14, "row-hit refill within 14 cycles");
    end
    request_refill(line_at(2, 5, 10), 1'b0, 3'd3);
    wait_idle();
    $display("FIGURE icache_refill_cycles %0d (%s)", refill_latency[0], tag);

    // Row-hit reads at full rate
    $display("%s: row-hit read stream", tag);
    request_read(line_at(1, 7, 0));
    wait_idle();
    stream_start();
    for (int i = 1; i < 25; i++) begin
      request_read(line_at(1, 7, i));
    end
    stream_stop();
    check(columns == 48 && column_gaps == 0, $sformatf("read stream: %0d bursts, %0d gaps", columns, column_gaps));

    // Row-hit writes at full rate
    $display("%s: row-hit write stream", tag);
    stream_start();
    start_clock = sd_clock;
    start_bursts = write_bursts;
    for (int i = 0; i < 32; i++) begin
      request_write(line_at(1, 7, i), 1'b0);
    end
    stream_stop();
    check(columns == 64 && column_gaps <= 1, $sformatf("write stream: %0d bursts, %0d gaps", columns, column_gaps));
    mbps = real'(write_bursts - start_bursts) * 16.0 / (real'(last_column - first_column + 8) * SD_NS * 1.0e-3);
    $display("FIGURE write_mbps %0.1f over the stream (%s)", mbps, tag);

    // Row misses across banks, with activates and precharges hidden
    $display("%s: row misses across banks", tag);
    for (int b = 0; b < 4; b++) begin
      request_read(line_at(b, 20, 0));
    end
    wait_idle();
    stream_start();
    for (int i = 0; i < 16; i++) begin
      request_read(line_at(i % 4, 21 + i / 4, i));
    end
    stream_stop();
    check(columns == 32 && column_gaps == 0, $sformatf("bank miss stream: %0d bursts, %0d gaps", columns, column_gaps));

    // A row hit passes an older miss, but never an older access to its line
    $display("%s: reordering and same-line order", tag);
    request_read(line_at(3, 30, 0));
    wait_idle();
    completion.delete();
    request_read(line_at(3, 30, 3));
    request_read(line_at(3, 31, 1));
    request_read(line_at(3, 30, 2));
    wait_idle();
    check(completion.size() == 3 && completion[1] == (next_buffer + 127) % 128,
          "row hit served before the older row miss");
    request_read(line_at(3, 31, 4));
    wait_idle();
    completion.delete();
    request_write(line_at(3, 30, 5), 1'b0);
    request_read(line_at(3, 30, 5));
    request_write(line_at(3, 30, 5), 1'b0);
    request_refill(line_at(3, 30, 5), 1'b1, 3'd1);
    request_read(line_at(3, 31, 6));
    wait_idle();
    check(completion.size() == 3, "same-line sequence completed");
    for (int i = 0; i < 3; i++) begin
      $display("%s: completion %0d: %0d", tag, i, completion[i]);
    end

    // Same-line order: a write to A behind row hits to another bank, then a
    // refill of A, which prefers to go first as a read
    $display("%s: refill of a line behind its write and row hits", tag);
    request_read(line_at(1, 12, 0));
    wait_idle();
    for (int i = 1; i < 6; i++) begin
      request_read(line_at(1, 12, i));
    end
    request_write(line_at(2, 13, 7), 1'b0);
    request_refill(line_at(2, 13, 7), 1'b1, 3'd4);
    wait_idle();
    check(refill_seen[1] == 8, "refill of A served");

    // A refill never takes the direct path past a queued access to its line
    $display("%s: refill behind a write to its line", tag);
    for (int p = 0; p < 2; p++) begin
      request_read(line_at(2, 5, 20 + p));
      wait_idle();
      repeat (p) @(negedge clk);
      request_write(line_at(2, 5, 22 + p), 1'b0);
      request_refill(line_at(2, 5, 22 + p), 1'b1, 3'd2);
      wait_idle();
    end
    $display("%s: %0d refills took the direct path so far", tag, direct_picks);
    check(direct_picks > 0, "direct path exercised");

    // An older miss passed over eight times by row hits goes next
    $display("%s: starvation limit", tag);
    request_read(line_at(0, 70, 0));
    wait_idle();
    request_write(line_at(0, 71, 1), 1'b0);
    lines_before_write = 0;
    watch_write = 1'b1;
    for (int i = 0; i < 24; i++) begin
      request_read(line_at(0, 70, 2 + i));
      while (pending.size() > 2) begin
        @(negedge clk);
      end
    end
    wait_idle();
    watch_write = 1'b0;
    $display("%s: the row miss waited for %0d row-hit lines", tag, lines_before_write);
    check(lines_before_write >= 8 && lines_before_write <= 10, "row miss served after eight passes");

    // Mixed traffic with random masks, checked against the reference
    $display("%s: mixed traffic", tag);
    for (int i = 0; i < 300; i++) begin
      logic [23:5] line;
      int kind;
      line = line_at($urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(7, 0));
      kind = $urandom_range(9, 0);
      if (kind < 4) begin
        request_write(line, 1'b0);
      end else if (kind < 8 || refill_busy[1]) begin
        request_read(line);
      end else begin
        request_refill(line, 1'b1, 3'($urandom()));
        wait_idle();
      end
      if (pending.size() > 6) begin
        while (pending.size() > 2) begin
          @(negedge clk);
        end
      end
    end
    wait_idle();

    // Slower timing registers take effect for later commands
    $display("%s: slower timing registers", tag);
    timing = '{t_rcd: 4'd3, t_rp: 4'd4, t_ras: 4'd7, t_rc: 4'd11, t_wr: 4'd3,
               t_rrd: 4'd3, t_rfc: 4'd9, t_refi: 12'd1033};
    for (int i = 0; i < 120; i++) begin
      logic [23:5] line;
      line = line_at($urandom_range(3, 0), $urandom_range(5, 0), $urandom_range(3, 0));
      if ($urandom_range(1, 0) == 1) begin
        request_write(line, 1'b0);
      end else begin
        request_read(line);
      end
      while (pending.size() > 3) begin
        @(negedge clk);
      end
    end
    wait_idle();
    timing = PROGRAMMED;

    // Refresh held back by row hits until five are owed
    $display("%s: refresh postponed and forced", tag);
    timing.t_refi = 12'd60;
    refresh_owed_at.delete();
    for (int i = 0; i < 200; i++) begin
      request_read(line_at(0, 40, i % 32));
      while (pending.size() > 4) begin
        @(negedge clk);
      end
    end
    wait_idle();
    begin
      int forced;
      int early;
      forced = 0;
      early = 0;
      foreach (refresh_owed_at[i]) begin
        if (refresh_owed_at[i] >= 5) begin
          forced++;
        end else begin
          early++;
        end
      end
      $display("%s: %0d refreshes forced at five owed, %0d issued earlier", tag, forced, early);
      check(forced > 0, "refresh forced at five owed");
    end
    check(back_to_back == 0, $sformatf("%0d refreshes back to back", back_to_back));
    refresh_owed_at.delete();
    repeat (2000) @(negedge clk);
    check(refresh_owed_at.size() > 0, "refreshes while idle");
    if (refresh_owed_at.size() > 0) begin
      $display("%s: idle, %0d refreshes, last one with %0d owed", tag, refresh_owed_at.size(),
               refresh_owed_at[refresh_owed_at.size() - 1]);
      check(refresh_owed_at[refresh_owed_at.size() - 1] <= 1, "idle refresh debt paid off");
    end
    check(back_to_back == 0, "idle refreshes spread out");

    // Row held open by hits for longer than 100 us
    $display("%s: long row-hit stream at the reset refresh interval", tag);
    timing.t_refi = PROGRAMMED.t_refi;
    for (int i = 0; i < 560; i++) begin
      request_read(line_at(1, 50, i % 32));
      while (pending.size() > 4) begin
        @(negedge clk);
      end
    end
    wait_idle();
    $display("%s: longest open row %0.1f us, most refreshes owed %0d", tag,
             real'(u_model.max_open) * SD_NS / 1000.0, u_model.max_debt);

    // Core reset in mid-traffic, then a refill in the first cycle after it
    $display("%s: reset in mid-traffic", tag);
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0) begin
        request_write(line_at(i % 4, 60, i), 1'b0);
      end else begin
        request_read(line_at(i % 4, 61, i));
      end
    end
    repeat (40) @(negedge clk);
    while (!(u_io.write_active && u_io.write_beat == 3'd3)) begin
      @(negedge clk);
    end
    check(dut.valid != '0, "reset lands in mid-traffic");
    rst_n = 1'b0;
    @(negedge clk);
    pending.delete();
    taken = 1'b0;
    refill_busy[0] = 1'b0;
    refill_busy[1] = 1'b0;
    repeat (3) @(negedge clk);
    check(!sq_ready && !stage_valid && !sb_fetch_valid && !sb_fill_valid && !refill_valid, "ports closed in reset");
    u_model.restart();
    request_refill(line_at(2, 62, 3), 1'b1, 3'd5);
    @(negedge clk);
    check(sq_valid, "refill presented in the first cycle after reset");
    rst_n = 1'b1;
    release_time = $realtime;
    wait_idle();
    check(u_model.init_done, "power-up sequence after reset");
    check(u_model.first_command_time - release_time >= 100000.0,
          $sformatf("first command %0.3f us after the mid-traffic reset",
                    (u_model.first_command_time - release_time) / 1000.0));
    check(refill_seen[1] == 8, "refill after reset served");
    request_write(line_at(1, 63, 0), 1'b0);
    request_read(line_at(1, 63, 0));
    wait_idle();
  endtask

  task automatic finish_run();
    // Expect the part's short timing to be reported, and nothing else
    u_model.report_part(tag);
    if (EXPECT_PART_SHORT) begin
      int rfc_short;
      int ras_short;
      rfc_short = u_model.part_errors.exists("tRFC") ? u_model.part_errors["tRFC"] : 0;
      ras_short = u_model.part_errors.exists("tRAS") ? u_model.part_errors["tRAS"] : 0;
      $display("%s: the model reported %0d commands within the part's tRFC, as expected", tag, rfc_short);
      check(rfc_short > 0, "the model reports the part's tRFC");
      check(ras_short == 0, $sformatf("%0d PRECHARGEs within the part's tRAS", ras_short));
      check(u_model.errors == u_model.part_error_count(),
            $sformatf("SDRAM model found %0d errors besides the part's timing",
                      u_model.errors - u_model.part_error_count()));
    end else begin
      check(u_model.errors == 0, $sformatf("SDRAM model found %0d errors", u_model.errors));
    end
    check(u_model.rows_closed_unused == unused_allowed,
          $sformatf("%0d rows precharged before a column command reached them", u_model.rows_closed_unused - unused_allowed));
    $display("%s: %0d requests, %0d by the direct path, %0d checks, %0d failed", tag, accepted, direct_picks,
             checks, errors);
  endtask

  // ------------------------------------------------------------------
  // PCI traffic at any SD_TIMING

  // Lines of 0x44_0000 to 0x44_8000, rows 0x440 to 0x447 of every bank
  localparam int PCI_FIRST_LINE = 32'h0044_0000 >> 5;
  localparam int PCI_END_LINE = 32'h0044_8000 >> 5;
  localparam int SWEEP_STEPS = 40;
  localparam int SHORT_REFRESH_STEPS = 40;
  localparam logic [31:0] SD_TIMING_OWNED_ROWS = 32'h0522_AAA3;
  localparam longint STUCK_CYCLES = 60000;

  bit written [int];
  bit stuck = 1'b0;
  int sweep_state = SWEEP_SEED;

  // Draw SD_TIMING from a generator of the run's own, so the runs differ
  function automatic logic [31:0] sweep_random();
    logic [31:0] x;
    x = 32'(sweep_state) ^ 32'h2545_f491;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    sweep_state = int'(x);
    return x;
  endfunction

  function automatic logic [31:0] timing_value(input sd_timing_t fields);
    return {4'd0, fields.t_rfc, fields.t_rrd, fields.t_wr, fields.t_rc, fields.t_ras, fields.t_rp, fields.t_rcd};
  endfunction

  function automatic bit busy();
    return pending.size() > 0 || dut.valid != '0 || dut.inflight || refill_busy[0] || refill_busy[1]
        || u_io.capture_valid || u_io.pending_valid || sb_fill_valid;
  endfunction

  function automatic bit refill_queued();
    foreach (pending[i]) begin
      if (pending[i].to_cache) begin
        return 1'b1;
      end
    end
    return refill_busy[1];
  endfunction

  // Wait until the bench holds at most room requests, or with room -1 until
  // the queue is idle, and report a scheduler that makes no progress
  task automatic wait_for(input int room, input string what);
    longint start;
    start = cycle;
    while ((room < 0 ? busy() : pending.size() > room) && cycle - start < STUCK_CYCLES) begin
      @(negedge clk);
    end
    if (cycle - start >= STUCK_CYCLES) begin
      stuck = 1'b1;
      check(1'b0, $sformatf("%s at SD_TIMING %08h t_refi %0d: no progress for %0d cycles, %0d requests waiting, queue %b, banks open %b, rows %03h %03h %03h %03h",
                            what, timing_value(timing), timing.t_refi, STUCK_CYCLES, pending.size(), dut.valid, dut.bank_open,
                            dut.bank_row[0], dut.bank_row[1], dut.bank_row[2], dut.bank_row[3]));
    end
  endtask

  // Change SD_TIMING only a few clocks after a refresh, with the queue idle.
  // The scheduler takes the value when it picks a command and the model
  // when the command reaches the pins, and no command may be between.
  task automatic wait_quiet();
    while (busy() || dut.refresh_space < 10'd8 || dut.refresh_space + 10'd4 > timing.t_refi[11:2]) begin
      @(negedge clk);
    end
  endtask

  // Change SD_TIMING and SD_REFRESH only on an idle queue with no refresh
  // owed or spaced, eight clocks from any command. A refresh spaced by a
  // long t_refi would otherwise let a short one's debt grow while idle.
  task automatic wait_no_debt();
    while (busy() || dut.refresh_owed != 4'd0 || dut.refresh_space != 10'd0
           || dut.refresh_timer + 12'd8 >= timing.t_refi || sd_clock - last_command < 8) begin
      @(negedge clk);
    end
  endtask

  // One PCI transaction of one to four lines, as the target posts or fetches them
  task automatic pci_transaction();
    int first;
    int length;
    bit write;
    first = $urandom_range(PCI_END_LINE - 1, PCI_FIRST_LINE);
    length = $urandom_range(4, 1);
    write = ($urandom_range(1, 0) == 1);
    for (int j = 0; j < length && first + j < PCI_END_LINE; j++) begin
      if (write) begin
        request_write(19'(first + j), $urandom_range(3, 0) != 0);
        written[first + j] = 1'b1;
      end else begin
        request_read(19'(first + j));
      end
    end
  endtask

  // Figures at the start of a batch
  int batch_fills;
  int batch_bursts;
  int batch_reads;
  int batch_writes;
  int batch_unused;
  int batch_unused_all;
  int batch_errors;
  longint batch_cycle;

  // Rows that a forced refresh's PRECHARGE ALL closed before their column
  // command, counted in the batches that may have them
  int unused_allowed = 0;

  task automatic batch_begin();
    batch_fills = fills_done;
    batch_bursts = u_model.writes;
    batch_reads = reads_requested;
    batch_writes = writes_requested;
    batch_unused = u_model.rows_closed_unused;
    batch_unused_all = u_model.rows_closed_unused_all;
    batch_errors = u_model.errors;
    batch_cycle = cycle;
    written.delete();
  endtask

  // Expect every access of a batch to complete, with the SDRAM rules kept.
  // Where refresh_closes is set, a PRECHARGE ALL may close a row that no
  // column command has reached yet, but no single-bank PRECHARGE may.
  task automatic batch_end(input string what, input bit refresh_closes);
    int mismatched;
    int closed_all;
    int closed_single;

    // let the last write burst's data reach the array
    repeat (24) @(negedge clk);

    // every line written holds the reference data
    mismatched = 0;
    foreach (written[index]) begin
      logic [23:5] line;
      line_words_t words;
      line = 19'(index);
      words = current(line);
      for (int w = 0; w < 8; w++) begin
        logic [31:0] stored;
        stored[15:0] = u_model.read_cell(u_model.cell_address(line[11:10], line[23:12], {line[9:5], 3'(w), 1'b0}));
        stored[31:16] = u_model.read_cell(u_model.cell_address(line[11:10], line[23:12], {line[9:5], 3'(w), 1'b1}));
        if (stored !== words[w]) begin
          mismatched++;
        end
      end
    end
    check(fills_done - batch_fills == reads_requested - batch_reads,
          $sformatf("%s: %0d of %0d reads completed", what, fills_done - batch_fills, reads_requested - batch_reads));
    check(u_model.writes - batch_bursts == 2 * (writes_requested - batch_writes),
          $sformatf("%s: %0d write bursts for %0d lines", what, u_model.writes - batch_bursts,
                    writes_requested - batch_writes));
    check(mismatched == 0, $sformatf("%s: %0d words of the written lines differ in SDRAM", what, mismatched));
    closed_all = u_model.rows_closed_unused_all - batch_unused_all;
    closed_single = u_model.rows_closed_unused - batch_unused - closed_all;
    if (refresh_closes) begin
      unused_allowed += closed_all;
      check(closed_single == 0,
            $sformatf("%s: %0d rows precharged alone before a column command reached them", what, closed_single));
    end else begin
      check(u_model.rows_closed_unused == batch_unused,
            $sformatf("%s: %0d rows precharged before a column command reached them", what,
                      u_model.rows_closed_unused - batch_unused));
    end
    check(u_model.errors == batch_errors,
          $sformatf("%s: %0d SDRAM timing errors", what, u_model.errors - batch_errors));
    $display("%s: %s: SD_TIMING %08h t_refi %0d, %0d reads and %0d writes in %0d cycles%s", tag, what,
             timing_value(timing), timing.t_refi, reads_requested - batch_reads, writes_requested - batch_writes,
             cycle - batch_cycle, refresh_closes ? $sformatf(", %0d rows closed unused by a refresh", closed_all) : "");
  endtask

  // Expect every access of a batch of PCI transactions to complete
  task automatic pci_traffic(input int transactions, input bit refills, input string what,
                             input bit refresh_closes = 1'b0);
    batch_begin();
    for (int t = 0; t < transactions && !stuck; t++) begin
      pci_transaction();
      if (refills && $urandom_range(7, 0) == 0 && !refill_queued()) begin
        request_refill(19'($urandom_range(PCI_END_LINE - 1, PCI_FIRST_LINE)), 1'b1, 3'($urandom()));
      end
      wait_for(6, what);
    end
    if (!stuck) begin
      wait_for(-1, what);
    end
    if (stuck) begin
      return;
    end
    batch_end(what, refresh_closes);
  endtask

  task automatic sweep_run();
    $display("%s: PCI reads and writes between 0x44_0000 and 0x44_8000", tag);
    pci_traffic(300, 1'b0, "PCI window");

    // random SD_TIMING, every field over its range, and refreshes owed more often
    for (int step = 0; step < SWEEP_STEPS && !stuck; step++) begin
      wait_quiet();
      timing = timing_from({4'd0, 28'(sweep_random())}, 32'($urandom_range(1033, 200)));
      pci_traffic(30, 1'b1, $sformatf("sweep step %0d", step));
    end

    // t_refi of 24 to 47, so that forced refreshes meet rows just opened
    for (int step = 0; step < SHORT_REFRESH_STEPS && !stuck; step++) begin
      wait_no_debt();
      timing = timing_from({4'd0, 28'(sweep_random())}, 32'($urandom_range(47, 24)));
      owed_begin();
      pci_traffic(30, 1'b1, $sformatf("short t_refi step %0d", step), 1'b1);
      owed_watch = 1'b0;
      if (!stuck) begin
        $display("%s: short t_refi step %0d: at most %0d refreshes owed at the pins", tag, step, owed_max);
      end
    end

    // tRFC 5 and tRCD 3 put the column command of a row opened after a
    // refresh past the six clocks of spacing at t_refi 24, and tRAS and tRP
    // of 10 make a forced refresh that closes it come later than t_refi
    if (!stuck) begin
      wait_no_debt();
      timing = timing_from(SD_TIMING_OWNED_ROWS, 32'd24);
      pci_traffic(30, 1'b1, "rows opened before a forced refresh", 1'b1);
    end

    // clear a stuck queue with a reset, so that the other runs go on
    if (stuck) begin
      rst_n = 1'b0;
      @(negedge clk);
      pending.delete();
      taken = 1'b0;
      u_model.restart();
    end
  endtask

  // ------------------------------------------------------------------
  // Forced refreshes at short t_refi, with PCI and processor traffic in
  // one row of bank 0

  localparam longint REFRESH_CASE_CLOCKS = 4000;
  localparam logic [31:0] SD_TIMING_LONG_RECOVERY = 32'h0626_6462;

  function automatic longint timing_clocks(input logic [3:0] value);
    return (value == 4'd0) ? 1 : longint'(value);
  endfunction

  // Longest wait of a queued access in this traffic, in SDRAM clocks.
  // Before it go at most QUEUE_DEPTH - 1 older lines, eight younger lines
  // that pass it and one younger line whose ACTIVATE opened its bank, at
  // 18 clocks each for two bursts and a turnaround, and 16 clocks cover
  // staging, a row opened in bank 1 and the fill. A refresh delays the next
  // column command by at most tWR + tRP + tRFC + tRCD + 3 clocks against a
  // row hit. With at most five owed, a wait of W clocks holds at most
  // 6 + W / t_refi refreshes, so W is at most
  // (lines + 6 delay) t_refi / (t_refi - delay).
  function automatic longint wait_bound();
    longint lines;
    longint delay;
    longint interval;
    lines = longint'(QUEUE_DEPTH + 9) * 18 + 16;
    delay = timing_clocks(timing.t_wr) + timing_clocks(timing.t_rp) + timing_clocks(timing.t_rfc)
          + timing_clocks(timing.t_rcd) + 3;
    interval = longint'(timing.t_refi);
    if (delay >= interval) begin
      return 0;
    end
    return (lines + 6 * delay) * interval / (interval - delay) + 1;
  endfunction

  function automatic bit refill_waiting(input bit dcache);
    foreach (pending[i]) begin
      if (pending[i].to_cache && pending[i].dcache == dcache) begin
        return 1'b1;
      end
    end
    return refill_busy[int'(dcache)];
  endfunction

  // One posted write of 16 words or one Memory Read Multiple of two to
  // eight lines in the given row of bank 0, and now and then a refill of
  // processor code and data in bank 1
  task automatic one_row_request(input int row);
    if ($urandom_range(1, 0) == 1) begin
      int first;
      first = $urandom_range(256 - 16, 0);
      for (int line = first / 8; line <= (first + 15) / 8; line++) begin
        request_posted(line_at(0, row, line), first - 8 * line, first + 15 - 8 * line);
        written[int'(line_at(0, row, line))] = 1'b1;
      end
    end else begin
      int first;
      int length;
      first = $urandom_range(31, 0);
      length = $urandom_range(8, 2);
      for (int line = first; line < first + length && line < 32; line++) begin
        request_read(line_at(0, row, line));
      end
    end
    for (int c = 0; c < 2; c++) begin
      if ($urandom_range(1, 0) == 1 && !refill_waiting(c[0])) begin
        request_refill(line_at(1, 32, $urandom_range(31, 0)), c[0], 3'($urandom()));
      end
    end
  endtask

  // Five owed at most from t_refi of 20 + tWR + tRP on; below that one more
  // can fall due while a forced refresh waits for the line in flight
  function automatic int owed_limit(input int interval);
    return (interval >= 20 + timing_clocks(timing.t_wr) + timing_clocks(timing.t_rp)) ? 5 : 6;
  endfunction

  // Refills asked for as soon as a cache has none waiting, so that one
  // arrives whenever the scheduler could take it straight from the port
  bit eager_refills = 1'b0;
  bit refill_storm = 1'b0;

  always @(negedge clk) begin
    if (refill_storm) begin
      for (int c = 0; c < 2; c++) begin
        if (!refill_waiting(c[0])) begin
          request_refill(line_at(1, 32, $urandom_range(31, 0)), c[0], 3'($urandom()));
        end
      end
    end
  end

  task automatic refresh_step(input int interval);
    string what;
    longint start;
    what = $sformatf("forced refresh at SD_TIMING %08h t_refi %0d%s", timing_value(timing), interval,
                     eager_refills ? " with eager refills" : "");
    wait_no_debt();
    timing.t_refi = 12'(interval);

    // start at a refresh of the idle queue
    owed_begin();
    while (owed_start < 0) begin
      @(negedge clk);
    end
    waits_begin(wait_bound());
    check(wait_limit > 0, $sformatf("%s: no bound on the wait at SD_TIMING %08h", what, timing_value(timing)));

    batch_begin();
    start = sd_clock;
    refill_storm = eager_refills;
    while (sd_clock - start < REFRESH_CASE_CLOCKS && !stuck) begin
      one_row_request(12'h100 + interval);
      wait_for(4, what);

      // pause now and then, so that requests arrive at every point of the spacing
      if ($urandom_range(1, 0) == 1) begin
        repeat ($urandom_range(48, 0)) @(negedge clk);
      end
    end
    refill_storm = 1'b0;
    if (!stuck) begin
      wait_for(-1, what);
    end
    owed_watch = 1'b0;
    wait_watch = 1'b0;
    if (stuck) begin
      return;
    end
    batch_end(what, 1'b1);

    $display("%s: %s: %0d refreshes, at most %0d owed, gaps of %0d to %0d clocks, longest wait %0d of %0d clocks",
             tag, what, owed_refreshes, owed_max, owed_gap_shortest, owed_gap_longest, wait_longest, wait_limit);
    check(owed_max <= owed_limit(interval), $sformatf("%s: %0d refreshes owed at the pins %0d SDRAM clocks after the first refresh, more than %0d",
                                   what, owed_max, owed_max_clock, owed_limit(interval)));
    check(owed_gap_short == 0, $sformatf("%s: %0d refreshes within a quarter of t_refi of the one before, %0d clocks apart",
                                         what, owed_gap_short, owed_gap_shortest));
    check(wait_over == 0, $sformatf("%s: %0d accesses waited longer than %0d clocks, %s", what, wait_over, wait_limit,
                                    wait_first_over));
  endtask

  task automatic refresh_run();
    $display("%s: forced refreshes in one row of bank 0", tag);
    for (int interval = 24; interval <= 47 && !stuck; interval++) begin
      refresh_step(interval);
    end

    // long write recovery and precharge
    wait_no_debt();
    timing = timing_from(SD_TIMING_LONG_RECOVERY, {20'd0, timing.t_refi});
    for (int interval = 24; interval <= 47 && !stuck; interval++) begin
      refresh_step(interval);
    end

    // the same with refills always waiting, which a row hit in an open bank
    // can take without a queue entry
    eager_refills = 1'b1;
    for (int interval = 24; interval <= 31 && !stuck; interval++) begin
      refresh_step(interval);
    end
    eager_refills = 1'b0;
    timing = PROGRAMMED;
  endtask

  always @(negedge clk) begin
    if (rst_n && !done && accepted > 0 && cycle - last_accept_cycle > 200000) begin
      $display("FAIL sdram_sched_tb: no progress");
      $finish;
    end
  end

endmodule
