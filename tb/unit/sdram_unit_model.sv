// SDRAM model for the unit benches

module sdram_unit_model
  import zillah_pkg::*;
#(
  // pad, board and device delays of read data, from the launching sd_clk edge
  parameter real VALID_NS = 13.0,
  parameter real HOLD_NS = 22.0,
  parameter bit CHECK_INIT = 1'b1,

  // sd_clk period, which every time below is counted in
  parameter real CLOCK_NS = 15.0,

  // the part, a PC133 device, whose refresh cycle is its tRC
  parameter real T_RCD_NS = 20.0,
  parameter real T_RP_NS = 20.0,
  parameter real T_RAS_NS = 45.0,
  parameter real T_RAS_MAX_NS = 100000.0,
  parameter real T_RC_NS = 67.5,
  parameter real T_RFC_NS = 67.5,
  parameter real T_RRD_NS = 15.0,
  parameter real T_WR_NS = 15.0,
  parameter real INIT_NS = 100000.0
) (
  input  logic sd_clk,
  input  logic sd_ras_n,
  input  logic sd_cas_n,
  input  logic sd_we_n,
  input  logic [1:0] sd_ba,
  input  logic [11:0] sd_a,
  input  logic [1:0] sd_dqm,
  input  logic [15:0] sd_dq_out,
  input  logic [15:0] sd_dq_oe,
  output logic [15:0] sd_dq_in,
  input  sd_timing_t timing
);

  // Device state
  logic [15:0] memory [int];
  logic [15:0] launch_data [longint];

  longint now = 0;
  longint first_command = -1;
  longint clock_base = 0;
  bit held_by_reset [4];
  bit init_done = 1'b0;
  int init_step = 0;
  bit bank_open [4];
  logic [11:0] bank_row [4];
  longint act_at [4];
  longint read_at [4];
  longint last_act = -100;
  longint last_ref = -100;
  longint pre_at [4];
  longint write_end [4];
  bit over_max [4];
  bit row_used [4];

  // Earliest clock for each command, set with the timing registers in
  // force when the earlier command issued
  longint rcd_at [4];
  longint ras_at [4];
  longint rc_at [4];
  longint rp_at [4];
  longint wr_at [4];
  longint rrd_at = 0;
  longint rfc_at = 0;
  longint last_mrs = -100;
  longint last_read = -100;
  longint last_write = -100;

  // Figures for the benches
  int errors = 0;
  int activates = 0;
  int precharges = 0;
  int refreshes = 0;
  int reads = 0;
  int writes = 0;
  int write_beats = 0;
  int masked_bytes = 0;
  int rows_closed_unused = 0;
  int rows_closed_unused_all = 0;
  longint max_open = 0;
  longint max_ref_gap = 0;
  longint max_debt = 0;
  longint run_start = 0;
  bit debt_reported = 1'b0;
  longint refresh_timer = 0;
  longint debt = 0;

  // Part timing in nanoseconds, kept apart from the register checks. A
  // bench that programs SD_TIMING below the part clears part_checks.
  bit part_checks = 1'b1;
  int part_errors [string];
  real shortest_ns [string];
  realtime last_edge = 0;
  realtime first_command_time = -1;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      act_at[b] = -100;
      read_at[b] = -100;
      held_by_reset[b] = 1'b0;
      rcd_at[b] = 0;
      ras_at[b] = 0;
      rc_at[b] = 0;
      rp_at[b] = 0;
      wr_at[b] = 0;
      pre_at[b] = -100;
      write_end[b] = -100;
      over_max[b] = 1'b0;
      row_used[b] = 1'b0;
    end
    sd_dq_in = 16'hdead;
  end

  function automatic int cell_address(input logic [1:0] bank, input logic [11:0] row, input logic [8:0] column);
    return int'({bank, row, column});
  endfunction

  // Contents of a cell nobody wrote
  function automatic logic [15:0] fresh(input int address);
    return 16'(address) ^ 16'h5a5a ^ 16'(address >> 16);
  endfunction

  function automatic logic [15:0] peek(input int address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return fresh(address);
  endfunction

  // Print the first twenty errors and count the rest
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("MODEL ERROR in %m at SDRAM clock %0d: %s", now, text);
    end
  endtask

  task automatic need(input bit condition, input string text);
    if (!condition) begin
      fail(text);
    end
  endtask

  function automatic longint at_least(input logic [3:0] value);
    return (value == 4'd0) ? 1 : longint'(value);
  endfunction

  // Check clocks since an earlier command against the part's minimum
  task automatic part(input string name, input longint since, input real minimum_ns, input string command,
                      input string earlier);
    real elapsed;
    if (!part_checks) begin
      return;
    end
    elapsed = real'(now - since) * CLOCK_NS;
    if (!shortest_ns.exists(name) || elapsed < shortest_ns[name]) begin
      shortest_ns[name] = elapsed;
    end
    if (elapsed < minimum_ns - 0.001) begin
      if (!part_errors.exists(name)) begin
        part_errors[name] = 0;
      end
      part_errors[name]++;
      fail($sformatf("part %s: %s %0.2f ns after %s, %0.2f ns needed", name, command, elapsed, earlier, minimum_ns));
    end
  endtask

  function automatic int part_error_count();
    int total;
    total = 0;
    foreach (part_errors[name]) begin
      total += part_errors[name];
    end
    return total;
  endfunction

  // Shortest interval seen for each part parameter
  function automatic void report_part(input string tag);
    foreach (shortest_ns[name]) begin
      $display("%s: shortest %s %0.2f ns, %0d below the part", tag, name, shortest_ns[name],
               part_errors.exists(name) ? part_errors[name] : 0);
    end
  endfunction

  // Write bursts in progress
  int write_left = 0;
  logic [1:0] write_bank;
  logic [11:0] write_row;
  logic [8:0] write_column;
  int write_index = 0;

  // Decode and check each command on the rising edge
  always @(posedge sd_clk) begin
    logic [2:0] command;
    now++;
    command = {sd_ras_n, sd_cas_n, sd_we_n};

    // Compare each running period with CLOCK_NS; a longer gap is a stopped clock
    if (now > 1 && $realtime - last_edge < 2.0 * CLOCK_NS - 0.002
        && ($realtime - last_edge < CLOCK_NS - 0.002 || $realtime - last_edge > CLOCK_NS + 0.002)) begin
      fail($sformatf("sd_clk period %0.3f ns, the model counts %0.3f ns", $realtime - last_edge, CLOCK_NS));
    end
    last_edge = $realtime;

    // write data of a burst in progress
    if (write_left > 0) begin
      logic [8:0] column;
      int address;
      logic [15:0] old;
      logic [15:0] data;
      column = {write_column[8:3], write_column[2:0] + 3'(write_index)};
      address = cell_address(write_bank, write_row, column);
      old = peek(address);
      data = sd_dq_out;
      need(sd_dq_oe == 16'hffff || sd_dqm == 2'b11, "write data not driven on every bit");
      if (sd_dqm[0]) begin
        data[7:0] = old[7:0];
        masked_bytes++;
      end
      if (sd_dqm[1]) begin
        data[15:8] = old[15:8];
        masked_bytes++;
      end
      memory[address] = data;
      write_index++;
      write_left--;
      write_beats++;
    end else begin
      need(sd_dq_oe == 16'h0000 || command == 3'b100, "data driven outside a write burst");
    end

    // rows left open too long
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && !held_by_reset[b] && (now - act_at[b]) > max_open) begin
        max_open = now - act_at[b];
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && !held_by_reset[b] && !over_max[b] && real'(now - act_at[b]) * CLOCK_NS > T_RAS_MAX_NS) begin
        over_max[b] = 1'b1;
        fail($sformatf("bank %0d open longer than %0.1f us", b, T_RAS_MAX_NS / 1000.0));
      end
    end

    // refresh debt, eight at most
    if (init_done) begin
      refresh_timer++;
      if (refresh_timer >= longint'(timing.t_refi)) begin
        refresh_timer = 0;
        debt++;
      end
      if (debt > max_debt) begin
        max_debt = debt;
      end
      if (debt > 8 && !debt_reported) begin
        debt_reported = 1'b1;
        fail("more than eight refreshes owed");
      end
    end

    if (command != 3'b111) begin
      if (first_command < 0) begin
        first_command = now;
        first_command_time = $realtime;
        if (CHECK_INIT) begin
          need(real'(now - clock_base - 1) * CLOCK_NS >= INIT_NS,
               $sformatf("command %0.3f us after the first clock, before the %0.1f us power-up wait",
                         real'(now - clock_base - 1) * CLOCK_NS / 1000.0, INIT_NS / 1000.0));
        end
      end
    end

    // read data follows DQM by two clocks, so a read burst needs it low for eight clocks
    if (now - last_read < 8) begin
      need(sd_dqm == 2'b00, "read data masked by DQM");
    end

    case (command)
      3'b011: begin
        logic [1:0] b;
        b = sd_ba;
        need(init_done, "ACTIVATE before the mode register is loaded");
        need(!bank_open[b], "ACTIVATE to an open bank");
        need(now >= rp_at[b], "tRP");
        need(now >= rc_at[b], "tRC");
        need(now >= rrd_at, "tRRD");
        need(now >= rfc_at, "tRFC before ACTIVATE");
        need(now - last_mrs >= 2, "tMRD");
        part("tRP", pre_at[b], T_RP_NS, "ACTIVATE", $sformatf("bank %0d PRECHARGE", b));
        part("tRC", act_at[b], T_RC_NS, "ACTIVATE", $sformatf("bank %0d ACTIVATE", b));
        part("tRRD", last_act, T_RRD_NS, "ACTIVATE", "ACTIVATE");
        part("tRFC", last_ref, T_RFC_NS, "ACTIVATE", "REFRESH");
        bank_open[b] = 1'b1;
        over_max[b] = 1'b0;
        row_used[b] = 1'b0;
        bank_row[b] = sd_a;
        act_at[b] = now;
        last_act = now;
        rcd_at[b] = now + at_least(timing.t_rcd);
        ras_at[b] = now + at_least(timing.t_ras);
        rc_at[b] = now + at_least(timing.t_rc);
        rrd_at = now + at_least(timing.t_rrd);
        activates++;
      end
      3'b101, 3'b100: begin
        logic [1:0] b;
        bit is_write;
        b = sd_ba;
        is_write = !sd_we_n;
        need(init_done, "column command before the mode register is loaded");
        need(bank_open[b], "column command to an idle bank");
        need(now >= rcd_at[b], "tRCD");
        part("tRCD", act_at[b], T_RCD_NS, "column command", $sformatf("bank %0d ACTIVATE", b));
        need(!sd_a[10], "auto precharge");
        row_used[b] = 1'b1;
        need(now - last_read >= 8 && now - last_write >= 8, "burst interrupted");
        if (is_write) begin
          need(now - last_read >= 10, "write too close to a read burst");
          write_left = 8;
          write_index = 0;
          write_bank = b;
          write_row = bank_row[b];
          write_column = sd_a[8:0];
          wr_at[b] = now + 7 + at_least(timing.t_wr);
          write_end[b] = now + 7;
          last_write = now;
          writes++;
          // the first beat goes with the command
          begin
            logic [15:0] old;
            logic [15:0] data;
            int address;
            address = cell_address(b, bank_row[b], sd_a[8:0]);
            old = peek(address);
            data = sd_dq_out;
            need(sd_dq_oe == 16'hffff, "write data not driven on every bit");
            if (sd_dqm[0]) begin
              data[7:0] = old[7:0];
              masked_bytes++;
            end
            if (sd_dqm[1]) begin
              data[15:8] = old[15:8];
              masked_bytes++;
            end
            memory[address] = data;
            write_index = 1;
            write_left = 7;
            write_beats++;
          end
        end else begin
          need(sd_dqm == 2'b00, "read with DQM set");
          for (int k = 0; k < 8; k++) begin
            logic [8:0] column;
            column = {sd_a[8:3], sd_a[2:0] + 3'(k)};
            launch_data[now + 1 + longint'(k)] = peek(cell_address(b, bank_row[b], column));
          end
          read_at[b] = now;
          last_read = now;
          reads++;
        end
      end
      3'b010: begin
        for (int b = 0; b < 4; b++) begin
          if ((sd_a[10] || sd_ba == 2'(b)) && bank_open[b]) begin
            need(now >= ras_at[b], "tRAS");
            need(now >= wr_at[b], "tWR");
            if (!held_by_reset[b]) begin
              part("tRAS", act_at[b], T_RAS_NS, "PRECHARGE", $sformatf("bank %0d ACTIVATE", b));
              part("tWR", write_end[b], T_WR_NS, "PRECHARGE", $sformatf("the last write beat to bank %0d", b));
            end
            need(now - read_at[b] >= 7, "precharge cuts a read burst");

            // count rows closed before any column command reached them
            if (!row_used[b] && !held_by_reset[b]) begin
              rows_closed_unused++;
              if (sd_a[10]) begin
                rows_closed_unused_all++;
              end
              if (rows_closed_unused <= 5) begin
                $display("MODEL NOTE at SDRAM clock %0d: bank %0d row %03h precharged %0d clocks after its ACTIVATE, with no column command",
                         now, b, bank_row[b], now - act_at[b]);
              end
            end
            bank_open[b] = 1'b0;
            held_by_reset[b] = 1'b0;
            rp_at[b] = now + at_least(timing.t_rp);
            pre_at[b] = now;
          end
        end
        if (!init_done && CHECK_INIT) begin
          need(init_step == 0 && sd_a[10], "init: expected PRECHARGE ALL first");
          init_step = 1;
        end
        precharges++;
      end
      3'b001: begin
        for (int b = 0; b < 4; b++) begin
          need(!bank_open[b], "REFRESH with a bank open");
          need(now >= rp_at[b], "tRP before REFRESH");
          need(now >= rc_at[b], "tRC before REFRESH");
          part("tRP", pre_at[b], T_RP_NS, "REFRESH", $sformatf("bank %0d PRECHARGE", b));
          part("tRC", act_at[b], T_RC_NS, "REFRESH", $sformatf("bank %0d ACTIVATE", b));
        end
        need(now >= rfc_at, "tRFC between refreshes");
        part("tRFC", last_ref, T_RFC_NS, "REFRESH", "REFRESH");
        if (init_done) begin
          debt--;
          if (refreshes > 2 && (now - last_ref) > max_ref_gap) begin
            max_ref_gap = now - last_ref;
          end
        end else if (CHECK_INIT) begin
          need(init_step == 1 || init_step == 2, "init: REFRESH out of order");
          init_step++;
        end
        last_ref = now;
        rfc_at = now + at_least(timing.t_rfc);
        refreshes++;
      end
      3'b000: begin
        for (int b = 0; b < 4; b++) begin
          need(!bank_open[b], "mode register load with a bank open");
        end
        need(now >= rfc_at, "tRFC before mode register load");
        part("tRFC", last_ref, T_RFC_NS, "mode register load", "REFRESH");
        for (int b = 0; b < 4; b++) begin
          part("tRP", pre_at[b], T_RP_NS, "mode register load", $sformatf("bank %0d PRECHARGE", b));
        end
        need(sd_ba == 2'b00 && sd_a == 12'h023, $sformatf("mode register value %03h", sd_a));
        if (CHECK_INIT) begin
          need(init_step == 3, "init: mode register load out of order");
        end
        init_step = 4;
        init_done = 1'b1;
        run_start = now;
        last_mrs = now;
      end
      3'b110: begin
        fail("BURST TERMINATE");
      end
      default: begin
      end
    endcase

    // drive read data launched at this edge
    if (launch_data.exists(now)) begin
      logic [15:0] beat;
      beat = launch_data[now];
      launch_data.delete(now);
      fork
        begin
          #(VALID_NS);
          sd_dq_in = beat;
          #(HOLD_NS - VALID_NS);
          sd_dq_in = 16'hdead;
        end
      join_none
    end
  end

  // The controller was reset: expect the power-up sequence again. A burst
  // it cut goes on when sd_clk runs again, and a row it left open stays
  // open through the wait, which the tRAS check leaves to the note below.
  function automatic void restart();
    first_command = -1;
    clock_base = now;
    init_done = 1'b0;
    init_step = 0;
    if (write_left > 0) begin
      $display("MODEL NOTE: write burst cut by the controller reset, %0d beats left", write_left);
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b]) begin
        held_by_reset[b] = 1'b1;
        $display("MODEL NOTE: bank %0d open across the controller reset", b);
      end
    end
  endfunction

  // Bench access to the array
  function automatic logic [15:0] read_cell(input int address);
    return peek(address);
  endfunction

  // A model without the init check starts in the loaded state.
  initial begin
    if (!CHECK_INIT) begin
      init_done = 1'b1;
      init_step = 4;
      refreshes = 2;
    end
  end

endmodule
