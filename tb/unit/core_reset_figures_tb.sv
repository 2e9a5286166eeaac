// Core reset figures at both clock grades

module core_reset_figures_tb;

  localparam logic [2:0] CMD_NOP = 3'b111;
  localparam logic [2:0] CMD_ACTIVATE = 3'b011;
  localparam logic [2:0] CMD_READ = 3'b101;
  localparam logic [2:0] CMD_WRITE = 3'b100;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_MODE = 3'b000;
  localparam logic [3:0] MEMORY_WRITE = 4'b0111;

  // Limits under test, each can be tightened from the command line
  int command_limit = 5;
  int long_precharge_rise = 7503;
  int short_precharge_limit = 7550;
  int retry_limit = 6;
  int parity_limit = 4;
  int trials = 16;

  // Clocks, with the core phase shifted between trials by a longer low phase
  realtime core_half = 3.3335;
  realtime core_stretch = 0.0;
  logic core_clk = 1'b0;
  logic pci_clk = 1'b0;

  initial begin
    forever begin
      #(core_half);
      core_clk = 1'b1;
      #(core_half);
      core_clk = 1'b0;
      if (core_stretch > 0.0) begin
        #(core_stretch);
        core_stretch = 0.0;
      end
    end
  end

  always #15 pci_clk = !pci_clk;

  logic rst_n = 1'b0;
  logic pci_rst_n = 1'b0;

  logic [31:0] pci_ad_out;
  logic [31:0] pci_ad_oe;
  logic [3:0] pci_cbe_n_out;
  logic pci_cbe_n_oe;
  logic pci_par_out;
  logic pci_par_oe;
  logic pci_frame_n_out;
  logic pci_frame_n_oe;
  logic pci_irdy_n_out;
  logic pci_irdy_n_oe;
  logic pci_trdy_n_out;
  logic pci_trdy_n_oe;
  logic pci_devsel_n_out;
  logic pci_devsel_n_oe;
  logic pci_stop_n_out;
  logic pci_stop_n_oe;
  logic pci_perr_n_out;
  logic pci_perr_n_oe;
  logic [1:0] pci_gnt_n;
  logic master_req_n;
  logic [4:0] master_drives;
  logic sd_clk;
  logic sd_ras_n;
  logic sd_cas_n;
  logic sd_we_n;
  logic [1:0] sd_ba;
  logic [11:0] sd_a;
  logic [1:0] sd_dqm;
  logic [15:0] sd_dq_out;
  logic [15:0] sd_dq_oe;

  int checks = 0;
  int failures = 0;

  // PCI bus between the core's pads and the master
  wire [31:0] ad;
  wire [3:0] cbe_n;
  wire par;
  wire frame_n;
  wire irdy_n;
  wire trdy_n;
  wire devsel_n;
  wire stop_n;
  wire perr_n;

  for (genvar i = 0; i < 32; i++) begin : gen_ad
    assign ad[i] = pci_ad_oe[i] ? pci_ad_out[i] : 1'bz;
    pullup (ad[i]);
  end

  for (genvar i = 0; i < 4; i++) begin : gen_cbe
    assign cbe_n[i] = pci_cbe_n_oe ? pci_cbe_n_out[i] : 1'bz;
    pullup (cbe_n[i]);
  end

  assign par = pci_par_oe ? pci_par_out : 1'bz;
  assign frame_n = pci_frame_n_oe ? pci_frame_n_out : 1'bz;
  assign irdy_n = pci_irdy_n_oe ? pci_irdy_n_out : 1'bz;
  assign trdy_n = pci_trdy_n_oe ? pci_trdy_n_out : 1'bz;
  assign devsel_n = pci_devsel_n_oe ? pci_devsel_n_out : 1'bz;
  assign stop_n = pci_stop_n_oe ? pci_stop_n_out : 1'bz;
  assign perr_n = pci_perr_n_oe ? pci_perr_n_out : 1'bz;

  pullup (par);
  pullup (frame_n);
  pullup (irdy_n);
  pullup (trdy_n);
  pullup (devsel_n);
  pullup (stop_n);
  pullup (perr_n);

  zillah_core u_core (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .pci_clk(pci_clk),
    .pci_rst_n(pci_rst_n),
    .pci_ad_in(ad),
    .pci_ad_out(pci_ad_out),
    .pci_ad_oe(pci_ad_oe),
    .pci_cbe_n_in(cbe_n),
    .pci_cbe_n_out(pci_cbe_n_out),
    .pci_cbe_n_oe(pci_cbe_n_oe),
    .pci_par_in(par),
    .pci_par_out(pci_par_out),
    .pci_par_oe(pci_par_oe),
    .pci_frame_n_in(frame_n),
    .pci_frame_n_out(pci_frame_n_out),
    .pci_frame_n_oe(pci_frame_n_oe),
    .pci_irdy_n_in(irdy_n),
    .pci_irdy_n_out(pci_irdy_n_out),
    .pci_irdy_n_oe(pci_irdy_n_oe),
    .pci_trdy_n_in(trdy_n),
    .pci_trdy_n_out(pci_trdy_n_out),
    .pci_trdy_n_oe(pci_trdy_n_oe),
    .pci_devsel_n_in(devsel_n),
    .pci_devsel_n_out(pci_devsel_n_out),
    .pci_devsel_n_oe(pci_devsel_n_oe),
    .pci_stop_n_in(stop_n),
    .pci_stop_n_out(pci_stop_n_out),
    .pci_stop_n_oe(pci_stop_n_oe),
    .pci_perr_n_in(perr_n),
    .pci_perr_n_out(pci_perr_n_out),
    .pci_perr_n_oe(pci_perr_n_oe),
    .pci_req_n({1'b1, master_req_n}),
    .pci_gnt_n(pci_gnt_n),
    .sd_clk(sd_clk),
    .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n),
    .sd_ba(sd_ba),
    .sd_a(sd_a),
    .sd_dqm(sd_dqm),
    .sd_dq_in(16'h0000),
    .sd_dq_out(sd_dq_out),
    .sd_dq_oe(sd_dq_oe)
  );

  pci_unit_master u_master (
    .clk(pci_clk),
    .ad(ad),
    .cbe_n(cbe_n),
    .par(par),
    .frame_n(frame_n),
    .irdy_n(irdy_n),
    .trdy_n(trdy_n),
    .devsel_n(devsel_n),
    .stop_n(stop_n),
    .perr_n(perr_n),
    .req_n(master_req_n),
    .gnt_n(pci_gnt_n[0]),
    .drives(master_drives)
  );

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  // Worst figures of the current grade
  int worst_command;
  int late_second_bursts;
  int fewest_long_rises;
  int most_long_rises;
  int most_short_rises;
  int worst_retry;
  int worst_parity;

  // SDRAM pin monitor
  //
  // A command starts at the core edge where the pad registers load it, seen
  // as a change of RAS#, CAS# and WE# or as the sd_clk fall on which the pads
  // load, so that two equal commands in a row are both counted.
  logic [2:0] sd_command;
  logic [2:0] command_before;
  logic sd_clk_before;
  longint core_edge = 0;
  longint fall_core_edge;
  bit command_watch = 0;
  string fall_commands;
  event activate_seen;
  bit line_open = 0;
  logic [1:0] open_bank;
  logic [4:0] open_column;
  logic open_half;
  logic open_write;

  assign sd_command = {sd_ras_n, sd_cas_n, sd_we_n};

  always @(negedge core_clk) begin
    command_before = sd_command;
    sd_clk_before = sd_clk;
  end

  always @(posedge core_clk) begin
    core_edge++;
    #0.3;
    if (sd_command != CMD_NOP && (sd_command != command_before || (sd_clk_before && !sd_clk))) begin
      bit column;
      bit second;
      int index;
      column = sd_command == CMD_READ || sd_command == CMD_WRITE;
      second = column && line_open && sd_ba == open_bank && sd_a[8:4] == open_column && sd_a[3] != open_half
               && (sd_command == CMD_WRITE) == open_write;
      if (column) begin
        line_open = !second;
        open_bank = sd_ba;
        open_column = sd_a[8:4];
        open_half = sd_a[3];
        open_write = sd_command == CMD_WRITE;
      end
      if (sd_command == CMD_ACTIVATE) begin
        -> activate_seen;
      end
      index = int'(core_edge - fall_core_edge);
      if (command_watch) begin
        fall_commands = {fall_commands, $sformatf(" %03b@%0d%s", sd_command, index, second ? "b" : "")};
        if (second) begin
          if (index > command_limit) begin
            late_second_bursts++;
          end
        end else begin
          if (index > worst_command) begin
            worst_command = index;
          end
          check(index <= command_limit,
                $sformatf("SDRAM command %03b at core edge %0d after rst_n fell, limit %0d (core period %.3f ns)",
                          sd_command, index, command_limit, 2.0 * core_half));
        end
      end
    end
  end

  // Count the sd_clk rises to the initialisation precharge
  int sd_rises = 0;
  bit rise_count = 0;
  int precharge_rise = 0;
  bit mode_seen = 0;

  always @(posedge sd_clk) begin
    if (rise_count) begin
      sd_rises++;
      if (sd_command == CMD_PRECHARGE && precharge_rise == 0) begin
        precharge_rise = sd_rises;
      end
      if (sd_command == CMD_MODE) begin
        mode_seen = 1;
        rise_count = 0;
      end
    end
  end

  // PCI bus monitor
  longint pci_edge = 0;
  longint fall_pci_edge;
  bit retry_watch = 0;
  bit first_retry_seen = 0;
  longint first_retry_edge;
  logic frame_before = 1'b1;
  logic irdy_before = 1'b1;
  logic [31:0] phase_address;
  logic [3:0] phase_command;
  longint parity_edge = 0;
  bit parity_trial = 0;
  bit parity_flag_at[longint];
  event address_seen;
  string fall_phases;

  always @(posedge pci_clk) begin
    logic frame_now;
    logic irdy_now;
    pci_edge++;
    frame_now = frame_n;
    irdy_now = irdy_n;
    if (frame_now === 1'b0 && frame_before === 1'b1 && irdy_before === 1'b1) begin
      phase_address = ad;
      phase_command = cbe_n;
      -> address_seen;
    end
    if (parity_trial) begin
      parity_flag_at[pci_edge] = u_core.u_cfg_regs.parity_flag === 1'b1;
    end
    if (irdy_now === 1'b0 && trdy_n === 1'b0 && phase_command == MEMORY_WRITE && phase_address < 32'h0100_0000) begin
      if (parity_trial && parity_edge == 0) begin
        parity_edge = pci_edge;
      end
      if (retry_watch) begin
        int index;
        index = int'(pci_edge - fall_pci_edge);
        fall_phases = {fall_phases, $sformatf(" %0d", index)};
        if (index > worst_retry) begin
          worst_retry = index;
        end
        check(index <= retry_limit,
              $sformatf("memory write data phase with TRDY# at PCI edge %0d after rst_n fell, limit %0d (core period %.3f ns)",
                        index, retry_limit, 2.0 * core_half));
      end
    end
    if (retry_watch && !first_retry_seen && irdy_now === 1'b0 && stop_n === 1'b0 && trdy_n === 1'b1) begin
      first_retry_seen = 1;
      first_retry_edge = pci_edge;
    end
    frame_before = frame_now;
    irdy_before = irdy_now;
  end

  // Both windows close once the core leaves reset
  always @(posedge u_core.core_rst_n) begin
    if (command_watch) begin
      $display("core_reset_figures_tb: SDRAM commands after rst_n fell (command@core edge, b for a second burst):%s",
               fall_commands);
      $display("core_reset_figures_tb: write data phases after rst_n fell (PCI edge):%s, first retry at %0d",
               fall_phases, first_retry_seen ? int'(first_retry_edge - fall_pci_edge) : 0);
    end
    command_watch = 0;
    retry_watch = 0;
  end

  // Posted writes of whole lines into the memory window
  bit traffic_on = 0;
  bit traffic_busy = 0;
  int lines_written = 0;

  initial begin
    forever begin
      wait (traffic_on);
      traffic_busy = 1;
      while (traffic_on) begin
        bit [31:0] data[$];
        bit [31:0] address;
        address = {8'h00, 19'($urandom), 5'h00};
        data.delete();
        for (int i = 0; i < 16; i++) begin
          data.push_back($urandom);
        end
        u_master.write(address, data, MEMORY_WRITE, 4'h0, 100000);
        lines_written++;
      end
      traffic_busy = 0;
    end
  end

  task automatic stop_traffic();
    traffic_on = 0;
    wait (!traffic_busy);
  endtask

  // Move the core clock against the PCI clock and the pins
  task automatic shift_core_phase();
    @(posedge core_clk);
    core_stretch = real'($urandom_range(1, 7000)) / 1000.0;
    @(posedge core_clk);
  endtask

  // Count from the rise of rst_n to the initialisation precharge
  task automatic count_to_precharge(bit long_reset);
    sd_rises = 0;
    precharge_rise = 0;
    mode_seen = 0;
    rise_count = 1;
    wait (mode_seen);
    if (long_reset) begin
      if (precharge_rise < fewest_long_rises) begin
        fewest_long_rises = precharge_rise;
      end
      if (precharge_rise > most_long_rises) begin
        most_long_rises = precharge_rise;
      end
      check(precharge_rise == long_precharge_rise,
            $sformatf("precharge at sd_clk rise %0d after a long reset, expected %0d (core period %.3f ns)",
                      precharge_rise, long_precharge_rise, 2.0 * core_half));
    end else begin
      if (precharge_rise > most_short_rises) begin
        most_short_rises = precharge_rise;
      end
      check(precharge_rise <= short_precharge_limit,
            $sformatf("precharge at sd_clk rise %0d after a short pulse, limit %0d (core period %.3f ns)",
                      precharge_rise, short_precharge_limit, 2.0 * core_half));
    end
    repeat (20) @(posedge core_clk);
  endtask

  // Raise rst_n at a random point after a long reset
  task automatic raise_reset();
    @(posedge pci_clk);
    #(real'($urandom_range(0, 29999)) / 1000.0 + 0.0005);
    rst_n = 1'b1;
    count_to_precharge(1'b1);
  endtask

  // Drop rst_n while the lines stream into SDRAM, at a random point, just
  // after an ACTIVATE or just after an address phase
  task automatic drop_reset_in_traffic(realtime width, int aim);
    traffic_on = 1;
    repeat ($urandom_range(30, 120)) @(posedge pci_clk);
    case (aim)
      1: begin
        @(activate_seen);
        #(real'($urandom_range(0, 8000)) / 1000.0 * core_half * 2.0 + 0.0005);
      end
      2: begin
        @(address_seen);
        #(real'($urandom_range(0, 120000)) / 1000.0 + 0.0005);
      end
      default: begin
        #(real'($urandom_range(0, 29999)) / 1000.0 + 0.0005);
      end
    endcase
    fall_core_edge = core_edge;
    fall_pci_edge = pci_edge;
    first_retry_seen = 0;
    fall_commands = "";
    fall_phases = "";
    command_watch = 1;
    retry_watch = 1;
    rst_n = 1'b0;
    #(width);
  endtask

  // Write a word with bad PAR and read the flag four PCI edges later
  task automatic parity_check();
    bit [31:0] clear[$];
    bit [31:0] data[$];
    int seen;
    clear.push_back(32'h0000_0004);
    u_master.write(32'h0100_0008, clear, MEMORY_WRITE, 4'h0, 100);
    repeat (4) @(posedge pci_clk);
    check(u_core.u_cfg_regs.parity_flag === 1'b0, "PARITY_ERROR still set after the clear");
    parity_edge = 0;
    parity_flag_at.delete();
    parity_trial = 1;
    data.push_back($urandom);
    u_master.bad_data_phase = 0;
    u_master.write({8'h00, 19'($urandom), 5'h00}, data, MEMORY_WRITE, 4'h0, 100);
    u_master.bad_data_phase = -1;
    wait (parity_edge != 0 && pci_edge >= parity_edge + 12);
    parity_trial = 0;
    seen = 0;
    for (int k = 1; k <= 12; k++) begin
      if (seen == 0 && parity_flag_at[parity_edge + k]) begin
        seen = k;
      end
    end
    if (seen == 0 || seen > worst_parity) begin
      worst_parity = seen == 0 ? 99 : seen;
    end
    check(parity_flag_at[parity_edge + longint'(parity_limit)],
          $sformatf("PARITY_ERROR clear at PCI edge %0d after the data phase, set from edge %0d (core period %.3f ns)",
                    parity_limit, seen, 2.0 * core_half));
  endtask

  initial begin
    realtime periods[2] = '{6.667, 7.5};
    int master_errors;

    void'($value$plusargs("command_limit=%d", command_limit));
    void'($value$plusargs("long_precharge_rise=%d", long_precharge_rise));
    void'($value$plusargs("short_precharge_limit=%d", short_precharge_limit));
    void'($value$plusargs("retry_limit=%d", retry_limit));
    void'($value$plusargs("parity_limit=%d", parity_limit));
    void'($value$plusargs("trials=%d", trials));

    // Start the PCI side alone
    repeat (4) @(posedge pci_clk);
    pci_rst_n = 1'b1;
    repeat (40) @(posedge pci_clk);

    foreach (periods[p]) begin
      worst_command = 0;
      late_second_bursts = 0;
      fewest_long_rises = 1 << 30;
      most_long_rises = 0;
      most_short_rises = 0;
      worst_retry = 0;
      worst_parity = 0;

      // Change the grade while the core is held
      rst_n = 1'b0;
      repeat (20) @(posedge pci_clk);
      core_half = periods[p] / 2.0;
      repeat (20) @(posedge pci_clk);
      $display("core_reset_figures_tb: core period %.3f ns, %0d trials", periods[p], trials);

      for (int trial = 0; trial < trials; trial++) begin
        // Long reset, released at a random phase
        shift_core_phase();
        raise_reset();
        stop_traffic();
        $display("core_reset_figures_tb: trial %0d, precharge at rise %0d after a long reset", trial, precharge_rise);

        // Parity flag latency
        shift_core_phase();
        parity_check();

        // Short pulse in traffic
        drop_reset_in_traffic(0.5 + real'($urandom_range(0, 2500)) / 1000.0, trial % 3);
        rst_n = 1'b1;
        count_to_precharge(1'b0);
        stop_traffic();
        $display("core_reset_figures_tb: trial %0d, precharge at rise %0d after a short pulse, %0d lines",
                 trial, precharge_rise, lines_written);

        // Long reset in traffic, released in the next trial
        shift_core_phase();
        drop_reset_in_traffic(1500.0, (trial + 1) % 3);
        traffic_on = 0;
      end

      // Let the last write of the traffic finish
      raise_reset();
      stop_traffic();

      $display("FIGURE core %.3f ns: last SDRAM command at core edge %0d after rst_n fell (limit %0d), %0d late second bursts",
               periods[p], worst_command, command_limit, late_second_bursts);
      $display("FIGURE core %.3f ns: precharge at sd_clk rise %0d to %0d after a long reset (%0d)",
               periods[p], fewest_long_rises, most_long_rises, long_precharge_rise);
      $display("FIGURE core %.3f ns: precharge by sd_clk rise %0d after a short pulse (limit %0d)",
               periods[p], most_short_rises, short_precharge_limit);
      $display("FIGURE core %.3f ns: last write data phase at PCI edge %0d after rst_n fell (limit %0d)",
               periods[p], worst_retry, retry_limit);
      $display("FIGURE core %.3f ns: PARITY_ERROR set from PCI edge %0d after the data phase (limit %0d)",
               periods[p], worst_parity, parity_limit);
    end

    master_errors = u_master.errors;
    check(master_errors == 0, $sformatf("%0d protocol errors seen by the master", master_errors));

    if (failures == 0) begin
      $display("PASS core_reset_figures_tb: %0d checks", checks);
    end else begin
      $display("FAIL core_reset_figures_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL core_reset_figures_tb: watchdog");
    $finish;
  end

endmodule
