// SDRAM scheduler

module sdram_sched
  import zillah_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,

  // queue requests
  input  logic sq_valid,
  input  sched_req_t sq_req,
  output logic sq_ready,

  input  sd_timing_t sd_timing,

  // high in the cycle at whose end the pads load
  input  logic sdram_phase,
  input  logic stop,

  // command register
  output logic cmd_ras_n,
  output logic cmd_cas_n,
  output logic cmd_we_n,
  output logic [1:0] cmd_ba,
  output logic [11:0] cmd_a,
  output logic cmd_to_cache,
  output logic cmd_dcache,
  output logic [LINE_W-1:0] cmd_buf_line,
  output logic [2:0] cmd_word,

  // write line staging in sdram_io
  output logic stage_valid,
  output logic [LINE_W-1:0] stage_line,
  input  logic stage_ready,
  input  logic wr_low_ready,
  input  logic wr_high_ready
);

  localparam int N = QUEUE_DEPTH;

  // 100 us of SDRAM clocks at 75 MHz before the first command
  localparam logic [12:0] INIT_CLOCKS = 13'd7500;

  // Refreshes owed when one is forced, five to keep a row open under 100 us
  localparam logic [3:0] REFRESH_FORCE = 4'd5;
  localparam logic [3:0] REFRESH_MAX = 4'd8;

  localparam logic [11:0] MODE_VALUE = 12'h023;

  // commands as {RAS#, CAS#, WE#}
  localparam logic [2:0] CMD_NOP = 3'b111;
  localparam logic [2:0] CMD_ACTIVATE = 3'b011;
  localparam logic [2:0] CMD_READ = 3'b101;
  localparam logic [2:0] CMD_WRITE = 3'b100;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_REFRESH = 3'b001;
  localparam logic [2:0] CMD_MODE = 3'b000;

  typedef enum logic [2:0] {
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH_1,
    INIT_REFRESH_2,
    INIT_MODE,
    RUNNING
  } init_state_t;

  typedef enum logic [1:0] {
    SPECIAL_PRECHARGE_ALL,
    SPECIAL_REFRESH,
    SPECIAL_MODE
  } special_t;

  // Count down to zero. A counter loaded with n - 1 lets the next
  // command issue n SDRAM clocks after this one.
  function automatic logic [4:0] less_one(input logic [4:0] value);
    return (value == 5'd0) ? 5'd0 : value - 5'd1;
  endfunction

  function automatic logic [4:0] larger(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  logic pick;
  logic start;
  assign pick = !sdram_phase;

  // Start no line, row or special command once the core is about to be
  // reset, so that the reset never cuts a burst that it did not see begin.
  // The second burst of a line in flight still issues.
  assign start = pick && !stop;

  // Queue entries
  logic [N-1:0] valid;
  logic [N-1:0] staged;
  logic [N-1:0][3:0] passes;
  logic [N-1:0][N-1:0] older;
  logic [N-1:0][N-1:0] blocker;
  logic [N-1:0][23:5] entry_line;
  logic [N-1:0] entry_write;
  logic [N-1:0] entry_to_cache;
  logic [N-1:0] entry_dcache;
  logic [N-1:0][LINE_W-1:0] entry_buf_line;
  logic [N-1:0][2:0] entry_word;
  logic [N-1:0] row_owner;

  // Flags, registered in the cycle between picks
  logic [N-1:0] hit_q;
  logic [N-1:0] allowed_q;
  logic [N-1:0] column_ok_q;
  logic [N-1:0] row_ok_q;
  logic [N-1:0] activate_q;
  logic second_due_q;
  logic special_valid_q;
  logic direct_ok_q;
  special_t special_q;

  // Bank table and timing counters, in SDRAM clocks
  logic [3:0] bank_open;
  logic [3:0][11:0] bank_row;
  logic [3:0][4:0] rcd_count;
  logic [3:0][4:0] precharge_count;
  logic [3:0][2:0] write_tail;
  logic [3:0][4:0] activate_count;
  logic [4:0] rrd_count;
  logic [4:0] rfc_count;
  logic [4:0] bus_read_count;
  logic [4:0] bus_write_count;

  // Line between its two bursts
  logic inflight;
  logic [2:0] burst_count;
  logic [1:0] inflight_bank;
  logic [4:0] inflight_column;
  logic [2:0] inflight_word;
  logic inflight_write;
  logic inflight_to_cache;
  logic inflight_dcache;
  logic [LINE_W-1:0] inflight_buf_line;

  // Refresh and power-up
  init_state_t init_state;
  logic [12:0] init_count;
  logic [11:0] refresh_timer;
  logic [3:0] refresh_owed;
  logic [9:0] refresh_space;
  logic running;

  assign running = (init_state == RUNNING);

  // Allocate the lowest free entry
  logic [N-1:0] free_first;
  logic [N-1:0] alloc;
  logic [N-1:0] line_match;
  logic take_direct;

  always_comb begin
    free_first = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end

  assign alloc = (sq_valid && sq_ready && !take_direct) ? free_first : '0;

  for (genvar j = 0; j < N; j++) begin : gen_match
    assign line_match[j] = valid[j] && (entry_line[j] == sq_req.line);
  end

  // Hold each request's fields behind a clock gate
  for (genvar i = 0; i < N; i++) begin : gen_entry
    logic entry_clk;
    logic [23:5] line_q;
    logic write_q;
    logic to_cache_q;
    logic dcache_q;
    logic [LINE_W-1:0] buf_line_q;
    logic [2:0] word_q;

    clock_gate u_gate (
      .clk(core_clk),
      .enable(alloc[i]),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= sq_req.line;
      write_q <= sq_req.write && !sq_req.to_cache;
      to_cache_q <= sq_req.to_cache;
      dcache_q <= sq_req.dcache;
      buf_line_q <= sq_req.buf_line;
      word_q <= sq_req.to_cache ? sq_req.word : 3'd0;
    end

    assign entry_line[i] = line_q;
    assign entry_write[i] = write_q;
    assign entry_to_cache[i] = to_cache_q;
    assign entry_dcache[i] = dcache_q;
    assign entry_buf_line[i] = buf_line_q;
    assign entry_word[i] = word_q;
  end

  // Entry fields as they stand after this cycle
  logic [N-1:0][23:5] view_line;
  logic [N-1:0] view_write;
  logic [N-1:0] valid_next;
  logic [N-1:0][N-1:0] older_next;
  logic [N-1:0][N-1:0] blocker_next;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      view_line[i] = alloc[i] ? sq_req.line : entry_line[i];
      view_write[i] = alloc[i] ? (sq_req.write && !sq_req.to_cache) : entry_write[i];
    end
  end

  // Pick: one command per SDRAM clock from the registered flags
  logic [N-1:0][N-1:0] beaten;
  logic [N-1:0] column_pick;
  logic [N-1:0] row_pick;
  logic any_column;
  logic any_row;
  logic take_second;
  logic take_special;
  logic take_column;
  logic take_row;

  // Entry i loses to entry j if j is a read and i a write, or j is older
  // in the same direction.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        beaten[i][j] = (!entry_write[j] && entry_write[i])
                    || ((entry_write[j] == entry_write[i]) && older[i][j]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      column_pick[i] = column_ok_q[i] && !(|(column_ok_q & beaten[i]));
      row_pick[i] = row_ok_q[i] && !(|(row_ok_q & beaten[i]));
    end
  end

  assign any_column = |column_ok_q;
  assign any_row = |row_ok_q;
  assign take_second = pick && second_due_q;
  assign take_special = start && special_valid_q && !second_due_q;
  assign take_column = start && any_column && !second_due_q && !special_valid_q;
  assign take_row = start && any_row && !any_column && !second_due_q && !special_valid_q && !take_direct;

  // Fields of the chosen entries
  logic [1:0] column_bank;
  logic [4:0] column_high;
  logic [2:0] column_word;
  logic column_write;
  logic column_to_cache;
  logic column_dcache;
  logic [LINE_W-1:0] column_buf_line;
  logic [1:0] row_bank;
  logic [11:0] row_address;
  logic row_activate;

  always_comb begin
    column_bank = '0;
    column_high = '0;
    column_word = '0;
    column_write = 1'b0;
    column_to_cache = 1'b0;
    column_dcache = 1'b0;
    column_buf_line = '0;
    row_bank = '0;
    row_address = '0;
    row_activate = 1'b0;
    for (int i = 0; i < N; i++) begin
      column_bank |= {2{column_pick[i]}} & entry_line[i][11:10];
      column_high |= {5{column_pick[i]}} & entry_line[i][9:5];
      column_word |= {3{column_pick[i]}} & entry_word[i];
      column_write |= column_pick[i] & entry_write[i];
      column_to_cache |= column_pick[i] & entry_to_cache[i];
      column_dcache |= column_pick[i] & entry_dcache[i];
      column_buf_line |= {LINE_W{column_pick[i]}} & entry_buf_line[i];
      row_bank |= {2{row_pick[i]}} & entry_line[i][11:10];
      row_address |= {12{row_pick[i]}} & entry_line[i][23:12];
      row_activate |= row_pick[i] & activate_q[i];
    end
  end

  // Register the chosen command
  logic [2:0] command_next;
  logic [1:0] ba_next;
  logic [11:0] a_next;
  logic [2:0] word_next;

  always_comb begin
    command_next = CMD_NOP;
    ba_next = '0;
    a_next = '0;
    word_next = '0;
    if (take_second) begin
      command_next = inflight_write ? CMD_WRITE : CMD_READ;
      ba_next = inflight_bank;
      word_next = inflight_word ^ 3'b100;
      a_next = {3'b000, inflight_column, word_next, 1'b0};
    end else if (take_special) begin
      case (special_q)
        SPECIAL_PRECHARGE_ALL: begin
          command_next = CMD_PRECHARGE;
          a_next = 12'h400;
        end
        SPECIAL_REFRESH: begin
          command_next = CMD_REFRESH;
        end
        default: begin
          command_next = CMD_MODE;
          a_next = MODE_VALUE;
        end
      endcase
    end else if (take_column) begin
      command_next = column_write ? CMD_WRITE : CMD_READ;
      ba_next = column_bank;
      word_next = column_word;
      a_next = {3'b000, column_high, column_word, 1'b0};
    end else if (take_direct) begin
      command_next = CMD_READ;
      ba_next = sq_req.line[11:10];
      word_next = sq_req.word;
      a_next = {3'b000, sq_req.line[9:5], sq_req.word, 1'b0};
    end else if (take_row) begin
      command_next = row_activate ? CMD_ACTIVATE : CMD_PRECHARGE;
      ba_next = row_bank;
      a_next = row_activate ? row_address : 12'h000;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ras_n <= 1'b1;
      cmd_cas_n <= 1'b1;
      cmd_we_n <= 1'b1;
      cmd_ba <= '0;
      cmd_a <= '0;
      cmd_to_cache <= 1'b0;
      cmd_dcache <= 1'b0;
      cmd_buf_line <= '0;
      cmd_word <= '0;
    end else if (pick) begin
      cmd_ras_n <= command_next[2];
      cmd_cas_n <= command_next[1];
      cmd_we_n <= command_next[0];
      cmd_ba <= ba_next;
      cmd_a <= a_next;
      cmd_word <= word_next;
      if (take_second) begin
        cmd_to_cache <= inflight_to_cache;
        cmd_dcache <= inflight_dcache;
        cmd_buf_line <= inflight_buf_line;
      end else if (take_column) begin
        cmd_to_cache <= column_to_cache;
        cmd_dcache <= column_dcache;
        cmd_buf_line <= column_buf_line;
      end else if (take_direct) begin
        cmd_to_cache <= 1'b1;
        cmd_dcache <= sq_req.dcache;
        cmd_buf_line <= sq_req.buf_line;
      end
    end
  end

  // Line in flight between its bursts
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= 1'b0;
      burst_count <= 3'd0;
      inflight_bank <= '0;
      inflight_column <= '0;
      inflight_word <= '0;
      inflight_write <= 1'b0;
      inflight_to_cache <= 1'b0;
      inflight_dcache <= 1'b0;
      inflight_buf_line <= '0;
    end else if (take_column) begin
      inflight <= 1'b1;
      burst_count <= 3'd7;
      inflight_bank <= column_bank;
      inflight_column <= column_high;
      inflight_word <= column_word;
      inflight_write <= column_write;
      inflight_to_cache <= column_to_cache;
      inflight_dcache <= column_dcache;
      inflight_buf_line <= column_buf_line;
    end else if (take_direct) begin
      inflight <= 1'b1;
      burst_count <= 3'd7;
      inflight_bank <= sq_req.line[11:10];
      inflight_column <= sq_req.line[9:5];
      inflight_word <= sq_req.word;
      inflight_write <= 1'b0;
      inflight_to_cache <= 1'b1;
      inflight_dcache <= sq_req.dcache;
      inflight_buf_line <= sq_req.buf_line;
    end else if (take_second) begin
      inflight <= 1'b0;
    end else if (pick && burst_count != 3'd0) begin
      burst_count <= burst_count - 3'd1;
    end
  end

  // Bank table and counters
  logic [4:0] t_rcd;
  logic [4:0] t_rp;
  logic [4:0] t_ras;
  logic [4:0] t_rc;
  logic [4:0] t_wr;
  logic [4:0] t_rrd;
  logic [4:0] t_rfc;

  assign t_rcd = {1'b0, sd_timing.t_rcd};
  assign t_rp = {1'b0, sd_timing.t_rp};
  assign t_ras = {1'b0, sd_timing.t_ras};
  assign t_rc = {1'b0, sd_timing.t_rc};
  assign t_wr = (sd_timing.t_wr == 4'd0) ? 5'd1 : {1'b0, sd_timing.t_wr};
  assign t_rrd = {1'b0, sd_timing.t_rrd};
  assign t_rfc = {1'b0, sd_timing.t_rfc};

  logic burst_issue;
  logic [1:0] burst_bank;
  logic burst_write;
  logic precharge_all;
  logic refresh_issue;
  logic mode_issue;

  assign burst_issue = take_second || take_column || take_direct;
  assign burst_bank = take_second ? inflight_bank : (take_direct ? sq_req.line[11:10] : column_bank);
  assign burst_write = take_second ? inflight_write : (!take_direct && column_write);
  assign precharge_all = take_special && (special_q == SPECIAL_PRECHARGE_ALL);
  assign refresh_issue = take_special && (special_q == SPECIAL_REFRESH);
  assign mode_issue = take_special && (special_q == SPECIAL_MODE);

  // A write burst's last data goes in seven clocks after the command.
  logic [4:0] burst_to_precharge;
  assign burst_to_precharge = burst_write ? (5'd7 + t_wr) : 5'd8;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= '0;
      bank_row <= '0;
      rcd_count <= '0;
      precharge_count <= '0;
      write_tail <= '0;
      activate_count <= '0;
      rrd_count <= '0;
      rfc_count <= '0;
      bus_read_count <= '0;
      bus_write_count <= '0;
    end else if (pick) begin
      for (int b = 0; b < 4; b++) begin
        rcd_count[b] <= less_one(rcd_count[b]);
        precharge_count[b] <= less_one(precharge_count[b]);
        activate_count[b] <= less_one(activate_count[b]);
        if (take_row && row_bank == 2'(b)) begin
          if (row_activate) begin
            bank_open[b] <= 1'b1;
            bank_row[b] <= row_address;
            rcd_count[b] <= less_one(t_rcd);
            precharge_count[b] <= less_one(t_ras);
            activate_count[b] <= less_one(t_rc);
          end else begin
            bank_open[b] <= 1'b0;
            activate_count[b] <= larger(less_one(activate_count[b]), less_one(t_rp));
          end
        end
        if (precharge_all) begin
          bank_open[b] <= 1'b0;
          activate_count[b] <= larger(less_one(activate_count[b]), less_one(t_rp));
        end

        // Count tWR again from a write burst's last data with the SD_TIMING
        // of that clock, since the host may change it during the burst
        write_tail[b] <= (write_tail[b] == 3'd0) ? 3'd0 : write_tail[b] - 3'd1;
        if (write_tail[b] == 3'd1) begin
          precharge_count[b] <= larger(less_one(precharge_count[b]), less_one(t_wr));
        end

        if (burst_issue && burst_bank == 2'(b)) begin
          precharge_count[b] <= larger(less_one(precharge_count[b]), less_one(burst_to_precharge));
          write_tail[b] <= burst_write ? 3'd7 : 3'd0;
        end
      end

      rrd_count <= less_one(rrd_count);
      if (take_row && row_activate) begin
        rrd_count <= less_one(t_rrd);
      end

      rfc_count <= less_one(rfc_count);
      if (refresh_issue) begin
        rfc_count <= less_one(t_rfc);
      end else if (mode_issue) begin
        rfc_count <= 5'd1;
      end

      // A read burst keeps the bus for eight clocks, and a write after it
      // waits two more so that the SDRAM has released DQ.
      bus_read_count <= less_one(bus_read_count);
      bus_write_count <= less_one(bus_write_count);
      if (take_second) begin
        bus_read_count <= 5'd7;
        bus_write_count <= inflight_write ? 5'd7 : 5'd9;
      end
    end
  end

  // Power-up sequence and refresh debt
  logic refresh_tick;
  assign refresh_tick = pick && running && (refresh_timer >= sd_timing.t_refi - 12'd1);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state <= INIT_WAIT;
      init_count <= '0;
    end else if (pick) begin
      case (init_state)
        INIT_WAIT: begin
          init_count <= init_count + 13'd1;
          if (init_count == INIT_CLOCKS) begin
            init_state <= INIT_PRECHARGE;
          end
        end
        INIT_PRECHARGE: begin
          if (precharge_all) begin
            init_state <= INIT_REFRESH_1;
          end
        end
        INIT_REFRESH_1: begin
          if (refresh_issue) begin
            init_state <= INIT_REFRESH_2;
          end
        end
        INIT_REFRESH_2: begin
          if (refresh_issue) begin
            init_state <= INIT_MODE;
          end
        end
        INIT_MODE: begin
          if (mode_issue) begin
            init_state <= RUNNING;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Open no row that a forced refresh could close before its column
  // command: none while five refreshes are owed, and none while four are
  // owed and the next falls due within tRCD and a burst.
  logic open_ok_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_ok_q <= 1'b0;
    end else begin
      open_ok_q <= refresh_owed < REFRESH_FORCE - 4'd1
                || refresh_owed == REFRESH_FORCE - 4'd1
                   && 13'(refresh_timer) + 13'(t_rcd) + 13'd10 < 13'(sd_timing.t_refi);
    end
  end

  // Refreshes owed are spread out: after one, the next waits a quarter of
  // the refresh interval, so that a debt is paid off without a burst.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_timer <= '0;
      refresh_owed <= '0;
      refresh_space <= '0;
    end else if (pick && running) begin
      refresh_timer <= refresh_tick ? 12'd0 : refresh_timer + 12'd1;
      if (refresh_tick && !refresh_issue && refresh_owed != REFRESH_MAX) begin
        refresh_owed <= refresh_owed + 4'd1;
      end else if (refresh_issue && !refresh_tick) begin
        refresh_owed <= refresh_owed - 4'd1;
      end
      if (refresh_issue) begin
        refresh_space <= sd_timing.t_refi[11:2];
      end else if (refresh_space != 10'd0) begin
        refresh_space <= refresh_space - 10'd1;
      end
    end
  end

  // Queue entries: arrival, retirement, age and same-line order
  logic [N-1:0] retire;
  assign retire = take_column ? column_pick : '0;

  always_comb begin
    valid_next = (valid & ~retire) | alloc;
    for (int i = 0; i < N; i++) begin
      older_next[i] = older[i] & ~alloc;
      blocker_next[i] = blocker[i] & ~alloc;
      if (alloc[i]) begin
        older_next[i] = valid & ~retire;
        blocker_next[i] = line_match & ~retire;
      end
    end
  end

  logic [N-1:0] column_pick_q;
  logic direct_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      older <= '0;
      blocker <= '0;
      column_pick_q <= '0;
      direct_q <= 1'b0;
      sq_ready <= 1'b0;
      row_owner <= '0;
    end else begin
      valid <= valid_next;
      older <= older_next;
      blocker <= blocker_next;
      row_owner <= (row_owner & ~retire & ~{N{precharge_all}}) | ((take_row && row_activate) ? row_pick : '0);
      column_pick_q <= retire;
      direct_q <= take_direct;
      sq_ready <= |(~valid & ~alloc);
    end
  end

  // Count how often each entry was passed over by a younger one
  logic [N-1:0] passed;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      passed[i] = direct_q;
      for (int j = 0; j < N; j++) begin
        passed[i] |= column_pick_q[j] && older[j][i];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (alloc[i]) begin
          passes[i] <= 4'd0;
        end else if (valid[i] && passed[i] && !passes[i][3]) begin
          passes[i] <= passes[i] + 4'd1;
        end
      end
    end
  end

  // Stage the oldest write line not yet staged
  logic [N-1:0] stage_wanted;
  logic [N-1:0] stage_pick;
  logic [N-1:0] stage_entry;
  logic [LINE_W-1:0] stage_pick_line;

  always_comb begin
    stage_wanted = valid & entry_write & ~staged;
    if (stage_valid) begin
      stage_wanted = '0;
    end
    stage_pick_line = '0;
    for (int i = 0; i < N; i++) begin
      stage_pick[i] = stage_wanted[i] && !(|(stage_wanted & older[i]));
      stage_pick_line |= {LINE_W{stage_pick[i]}} & entry_buf_line[i];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
      stage_valid <= 1'b0;
      stage_line <= '0;
      stage_entry <= '0;
    end else begin
      staged <= staged & ~alloc;
      if (stage_valid && stage_ready) begin
        staged <= (staged & ~alloc) | stage_entry;
        stage_valid <= 1'b0;
      end else if (|stage_pick) begin
        stage_valid <= 1'b1;
        stage_line <= stage_pick_line;
        stage_entry <= stage_pick;
      end
    end
  end

  // Flags for the next pick
  logic [N-1:0] hit;
  logic [N-1:0] allowed;
  logic [N-1:0] column_ok;
  logic [N-1:0] row_ok;
  logic [N-1:0] activate;
  logic [N-1:0] urgent;
  logic [3:0] hit_pending;
  logic [3:0] bank_owned;
  logic any_hit;
  logic refresh_pending;
  logic [3:0] rcd_ready;
  logic [3:0] precharge_ready;
  logic [3:0] activate_ready;
  logic bus_read_ready;
  logic bus_write_ready;
  logic all_idle;
  logic any_open;
  logic all_precharge_ready;
  logic second_due;
  logic special_valid;
  special_t special;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rcd_ready[b] = (rcd_count[b] == 5'd0);
      precharge_ready[b] = (precharge_count[b] == 5'd0) || !bank_open[b];
      activate_ready[b] = (activate_count[b] == 5'd0);
    end
  end

  assign bus_read_ready = (bus_read_count == 5'd0);
  assign bus_write_ready = (bus_write_count == 5'd0);
  assign any_open = |bank_open;
  assign all_precharge_ready = &precharge_ready;
  assign all_idle = !any_open && (&activate_ready) && (rfc_count == 5'd0);
  assign any_hit = |(valid & hit_q) || |row_owner;
  always_comb begin
    for (int i = 0; i < N; i++) begin
      urgent[i] = valid[i] && passes[i][3];
    end
  end

  assign refresh_pending = running && (refresh_owed != 4'd0) && (refresh_space == 10'd0)
                        && ((refresh_owed >= REFRESH_FORCE) || !any_hit);

  // Keep a row open for the entry that activated it until its column
  // command issues or a forced refresh closes every bank. hit_q is
  // registered before the bank table changes, so in the first flag cycle
  // after an ACTIVATE it does not show that hit.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_owned[b] = 1'b0;
      for (int i = 0; i < N; i++) begin
        bank_owned[b] |= row_owner[i] && (entry_line[i][11:10] == 2'(b));
      end
    end
  end

  // Hold a bank's precharge also for row hits that can issue. A write
  // waits for every older write, so a younger write hit behind a row-miss
  // write would hold that miss's precharge and stall the bank until a
  // forced refresh.
  logic [N-1:0] hit_can_issue;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      hit_can_issue[i] = valid[i] && hit_q[i] && allowed_q[i]
                      && !(entry_write[i] && (|(valid & entry_write & older[i])));
    end
    for (int b = 0; b < 4; b++) begin
      hit_pending[b] = bank_owned[b];
      for (int i = 0; i < N; i++) begin
        hit_pending[b] |= hit_can_issue[i] && (entry_line[i][11:10] == 2'(b));
      end
    end
  end

  // A row owner passes an urgent older entry, which cannot precharge its
  // bank before it issues. A write opens a row only as the oldest write,
  // because it could not issue before an older write that needs the same
  // bank. No line starts while five refreshes are owed, so that a forced
  // refresh waits only for the line in flight.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [1:0] b;
      logic head_write;
      logic served;
      b = view_line[i][11:10];
      hit[i] = bank_open[b] && (bank_row[b] == view_line[i][23:12]);
      allowed[i] = row_owner[i] || !(|(urgent & older_next[i]));
      head_write = !(|(valid_next & view_write & older_next[i]));
      served = valid_next[i] && running && !refresh_pending && refresh_owed < REFRESH_FORCE && allowed[i]
            && !(|(blocker_next[i] & valid_next));
      column_ok[i] = served && !inflight && hit[i] && rcd_ready[b]
                  && (view_write[i] ? (bus_write_ready && staged[i] && head_write && wr_low_ready) : bus_read_ready);
      activate[i] = !bank_open[b];
      row_ok[i] = served
               && (activate[i] ? (activate_ready[b] && rrd_count == 5'd0 && rfc_count == 5'd0
                                  && open_ok_q && (!view_write[i] || head_write))
                               : (!hit[i] && precharge_ready[b] && !hit_pending[b] && !(inflight && inflight_bank == b)));
    end
  end

  assign second_due = inflight && (burst_count == 3'd0) && (!inflight_write || wr_high_ready);

  always_comb begin
    special_valid = 1'b0;
    special = SPECIAL_PRECHARGE_ALL;
    case (init_state)
      INIT_PRECHARGE: begin
        special_valid = 1'b1;
      end
      INIT_REFRESH_1, INIT_REFRESH_2: begin
        special_valid = all_idle;
        special = SPECIAL_REFRESH;
      end
      INIT_MODE: begin
        special_valid = all_idle;
        special = SPECIAL_MODE;
      end
      RUNNING: begin
        if (refresh_pending && !inflight) begin
          special_valid = any_open ? all_precharge_ready : all_idle;
          special = any_open ? SPECIAL_PRECHARGE_ALL : SPECIAL_REFRESH;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= '0;
      allowed_q <= '0;
      column_ok_q <= '0;
      row_ok_q <= '0;
      activate_q <= '0;
      second_due_q <= 1'b0;
      special_valid_q <= 1'b0;
      direct_ok_q <= 1'b0;
      special_q <= SPECIAL_PRECHARGE_ALL;
    end else if (!pick) begin
      hit_q <= hit & valid_next;
      allowed_q <= allowed;
      column_ok_q <= column_ok;
      row_ok_q <= row_ok;
      activate_q <= activate;
      second_due_q <= second_due;
      special_valid_q <= special_valid;
      direct_ok_q <= running && !refresh_pending && refresh_owed < REFRESH_FORCE && !inflight && bus_read_ready
                  && !(|urgent) && !(|column_ok) && !second_due && !special_valid;
      special_q <= special;
    end
  end

  // Direct pick
  //
  // A refill that arrives in a pick cycle would wait a whole SDRAM clock for
  // its flags. When it is a row hit and nothing else is ready for the data
  // bus, it is read at once without taking a queue entry.
  logic [1:0] request_bank;
  logic request_hit;

  assign request_bank = sq_req.line[11:10];
  assign request_hit = bank_open[request_bank] && (bank_row[request_bank] == sq_req.line[23:12])
                    && rcd_ready[request_bank];
  assign take_direct = start && direct_ok_q && sq_valid && sq_ready && sq_req.to_cache
                    && request_hit && !(|line_match);

  // The command register loads only in the pick cycle
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !$stable({cmd_ras_n, cmd_cas_n, cmd_we_n, cmd_ba, cmd_a}) |-> !$past(sdram_phase));

  // No line or row starts while five refreshes are owed
  assert property (@(posedge core_clk) disable iff (!rst_n)
    take_column || take_row && row_activate || take_direct |-> refresh_owed < REFRESH_FORCE);

  // At most one command source wins a pick
  assert property (@(posedge core_clk) disable iff (!rst_n)
    $onehot0({take_second, take_special, take_column, take_row, take_direct}));

  // A line never passes an older one to the same line
  function automatic logic picked_blocked(input logic [N-1:0] chosen);
    logic result;
    result = 1'b0;
    for (int i = 0; i < N; i++) begin
      result |= chosen[i] && (|(blocker[i] & valid));
    end
    return result;
  endfunction

  assert property (@(posedge core_clk) disable iff (!rst_n)
    take_column |-> !picked_blocked(column_pick));

endmodule
