// Reset handshake and PCI crossing bench

module reset_crossing_tb;
  import zillah_pkg::*;

  // Core clock of either grade, PCI clock at 33.33 MHz
  realtime core_half = 3.3335;
  logic core_clk = 1'b0;
  logic pci_clk = 1'b0;

  always #(core_half) core_clk = !core_clk;
  always #15 pci_clk = !pci_clk;

  logic rst_n = 1'b0;
  logic pci_rst_n = 1'b0;
  logic core_inbound_empty;
  logic core_rst_n;
  logic core_stopping;
  logic core_fifo_clear;
  logic pci_down;
  logic pci_pushing;
  logic pci_logic_rst_n;
  logic pci_pad_rst_n;
  logic pci_fifo_clear;
  logic pci_stopping;
  logic core_down;

  logic pci_in_push = 1'b0;
  in_msg_t pci_in_msg = '0;
  logic [4:0] pci_in_free;
  logic pci_rd_valid;
  rd_msg_t pci_rd_msg;
  logic pci_pm_valid;
  pm_msg_t pci_pm_msg;
  logic in_valid;
  in_msg_t in_msg;
  logic in_pop;
  logic rd_ready;
  logic pm_ready;
  logic evt_parity;
  logic evt_discard;

  int checks = 0;
  int failures = 0;

  clock_reset u_clock_reset (
    .core_clk(core_clk),
    .pci_clk(pci_clk),
    .rst_n(rst_n),
    .pci_rst_n(pci_rst_n),
    .test_mode(1'b0),
    .core_inbound_empty(core_inbound_empty),
    .core_rst_n(core_rst_n),
    .core_stopping(core_stopping),
    .core_fifo_clear(core_fifo_clear),
    .pci_down(pci_down),
    .pci_pushing(pci_pushing),
    .pci_logic_rst_n(pci_logic_rst_n),
    .pci_pad_rst_n(pci_pad_rst_n),
    .pci_fifo_clear(pci_fifo_clear),
    .pci_stopping(pci_stopping),
    .core_down(core_down)
  );

  pci_cdc u_pci_cdc (
    .core_clk(core_clk),
    .pci_clk(pci_clk),
    .core_fifo_clear(core_fifo_clear),
    .pci_fifo_clear(pci_fifo_clear),
    .pci_stopping(pci_stopping),
    .core_down(core_down),
    .pci_pushing(pci_pushing),
    .core_inbound_empty(core_inbound_empty),
    .pci_in_push(pci_in_push),
    .pci_in_msg(pci_in_msg),
    .pci_in_free(pci_in_free),
    .pci_rd_valid(pci_rd_valid),
    .pci_rd_msg(pci_rd_msg),
    .pci_rd_pop(1'b0),
    .pci_pm_valid(pci_pm_valid),
    .pci_pm_msg(pci_pm_msg),
    .pci_pm_pop(1'b0),
    .pci_evt_parity(1'b0),
    .pci_evt_discard(1'b0),
    .in_valid(in_valid),
    .in_msg(in_msg),
    .in_pop(in_pop),
    .rd_push(1'b0),
    .rd_msg('0),
    .rd_ready(rd_ready),
    .pm_push(1'b0),
    .pm_msg('0),
    .pm_ready(pm_ready),
    .evt_parity(evt_parity),
    .evt_discard(evt_discard)
  );

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL: %s", text);
    end
  endtask

  // Posted messages, each numbered in its data word. A core reset may drop
  // those still in the crossing, and nothing else may go missing.
  typedef struct {
    int unsigned number;
    bit may_drop;
  } posted_t;

  posted_t outstanding [$];
  int unsigned next_number = 1;
  int posted = 0;
  int taken = 0;
  int dropped = 0;
  int lost = 0;
  int repeated = 0;

  // Push a numbered write whenever the PCI side shows room, as the target
  // does in a burst, while the PCI logic is out of reset
  int produce_left = 0;

  always @(negedge pci_clk) begin
    pci_in_push = produce_left > 0 && pci_logic_rst_n && pci_in_free != 5'd0 && $urandom_range(3, 0) != 0;
    pci_in_msg = '0;
    pci_in_msg.kind = IN_MEM_WRITE;
    pci_in_msg.byte_en = 4'hf;
    pci_in_msg.data = next_number;
  end

  always @(posedge pci_clk) begin
    if (pci_in_push) begin
      outstanding.push_back('{number: next_number, may_drop: 1'b0});
      next_number++;
      posted++;
      produce_left--;
    end
    if (pci_logic_rst_n && pci_in_free != 5'd0 && pci_fifo_clear) begin
      check(1'b0, $sformatf("PCI side shows %0d free entries while its clear holds", pci_in_free));
    end
  end

  always @(negedge core_rst_n) begin
    foreach (outstanding[i]) begin
      outstanding[i].may_drop = 1'b1;
    end
  end

  // Take messages as the buffer manager's head register does
  logic running;
  logic head_valid;

  assign in_pop = running && in_valid && !head_valid;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      if (in_pop) begin
        head_valid <= 1'b1;
      end else if (head_valid && $urandom_range(2, 0) == 0) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Match each message taken against the posted order
  always @(posedge core_clk) begin
    if (core_rst_n && in_pop) begin
      int unsigned number;
      number = in_msg.data;
      while (outstanding.size() > 0 && outstanding[0].number < number && number < next_number) begin
        if (outstanding[0].may_drop) begin
          dropped++;
        end else begin
          lost++;
          check(1'b0, $sformatf("message %0d lost, %0d taken after it", outstanding[0].number, number));
        end
        void'(outstanding.pop_front());
      end
      if (outstanding.size() > 0 && outstanding[0].number == number) begin
        void'(outstanding.pop_front());
        taken++;
      end else if (number != 0 && number < next_number) begin
        repeated++;
        check(1'b0, $sformatf("message %0d taken again", number));
      end else begin
        repeated++;
        check(1'b0, $sformatf("a word never posted (%08h) taken", number));
      end
    end
  end

  // The PCI pads stay off from the fall of pci_rst_n until the PCI logic
  // has been reset after it and has left that reset
  bit logic_reset_owed = 1'b0;
  int pad_clocks = 0;
  int pad_clocks_most = 0;

  always @(negedge pci_rst_n) begin
    logic_reset_owed = pci_logic_rst_n !== 1'b0;
    #0.1;
    check(pci_pad_rst_n === 1'b0, "pad reset follows the fall of pci_rst_n");
  end

  int pci_resets = 0;

  always @(negedge pci_logic_rst_n) begin
    logic_reset_owed = 1'b0;
    pci_resets++;
  end

  always @(posedge pci_rst_n) begin
    pad_clocks = 0;
  end

  always @(posedge pci_clk) begin
    if (pci_rst_n && !pci_pad_rst_n) begin
      pad_clocks++;
    end
  end

  always @(posedge pci_pad_rst_n) begin
    string logic_state;
    if (pad_clocks > pad_clocks_most) begin
      pad_clocks_most = pad_clocks;
    end
    logic_state = logic_reset_owed ? "not reset since the pin fell" : "still in reset";
    check(!logic_reset_owed && pci_logic_rst_n,
          $sformatf("pads released %0d PCI clocks after pci_rst_n rose, with the PCI logic %s", pad_clocks, logic_state));
  end

  // Start a PCI logic reset only while the pads are off, and only for a
  // fall of pci_rst_n since the last reset started
  int falls_since_reset = 1;

  always @(negedge pci_rst_n) begin
    falls_since_reset++;
  end

  always @(negedge pci_logic_rst_n) begin
    check(falls_since_reset > 0, "PCI logic reset again with no fall of pci_rst_n since the last reset");
    falls_since_reset = 0;
    #0.05;
    check(pci_pad_rst_n === 1'b0, $sformatf("PCI logic reset while the pads drive, %0d PCI clocks after pci_rst_n rose", pad_clocks));
  end

  // Synchronizer stages of the PCI catch path and of the pad chain, which
  // the late cases make resolve one PCI clock late
  localparam int STAGES = 5;
  localparam int SAMPLER = 1;
  string stage_names [STAGES] = '{"pci_catch_n", "catch sampler", "pci_pin", "pad_stage", "pad_pin_n"};
  int stage_holds [STAGES] = '{0, 0, 0, 0, 0};

  function automatic string late_text(input bit [STAGES-1:0] late, input bit loses);
    string text;
    text = "";
    for (int stage = 0; stage < STAGES; stage++) begin
      if (late[stage] && !(loses && stage == SAMPLER)) begin
        text = {text, text == "" ? "" : ", ", stage_names[stage]};
      end
    end
    text = text == "" ? "" : {text, " late"};
    if (loses) begin
      text = {"catch sampler losing the fall", text == "" ? "" : ", ", text};
    end
    return text == "" ? "no stage late" : text;
  endfunction

  function automatic logic stage_value(input int stage);
    case (stage)
      0: return u_clock_reset.pci_catch_n;
      1: return u_clock_reset.u_pci_sync.stage1[2];
      2: return u_clock_reset.u_pci_sync.q[2];
      3: return u_clock_reset.pad_stage;
      default: return u_clock_reset.pad_pin_n;
    endcase
  endfunction

  task automatic hold_stage(input int stage, input logic value);
    case (stage)
      0: if (value) force u_clock_reset.pci_catch_n = 1'b1; else force u_clock_reset.pci_catch_n = 1'b0;
      1: if (value) force u_clock_reset.u_pci_sync.stage1[2] = 1'b1; else force u_clock_reset.u_pci_sync.stage1[2] = 1'b0;
      2: if (value) force u_clock_reset.u_pci_sync.q[2] = 1'b1; else force u_clock_reset.u_pci_sync.q[2] = 1'b0;
      3: if (value) force u_clock_reset.pad_stage = 1'b1; else force u_clock_reset.pad_stage = 1'b0;
      default: if (value) force u_clock_reset.pad_pin_n = 1'b1; else force u_clock_reset.pad_pin_n = 1'b0;
    endcase
  endtask

  task automatic free_stage(input int stage);
    case (stage)
      0: release u_clock_reset.pci_catch_n;
      1: release u_clock_reset.u_pci_sync.stage1[2];
      2: release u_clock_reset.u_pci_sync.q[2];
      3: release u_clock_reset.pad_stage;
      default: release u_clock_reset.pad_pin_n;
    endcase
  endtask

  // Hold the stage's first change at a PCI edge after the pin fell for one
  // more clock. A late stage then takes the value it would have taken, and a
  // sampler that loses takes its input again at the next edge.
  task automatic resolve_late(input int stage, input bit loses);
    logic old_value;
    logic new_value;
    old_value = stage_value(stage);
    new_value = old_value;
    for (int clock = 0; clock < 60 && new_value === old_value; clock++) begin
      old_value = new_value;
      @(posedge pci_clk);
      #0.1;
      new_value = stage_value(stage);
    end
    if (new_value !== old_value) begin
      stage_holds[stage]++;
      hold_stage(stage, old_value);
      if (loses) begin
        #29.8;
        free_stage(stage);
      end else begin
        @(posedge pci_clk);
        #0.1;
        hold_stage(stage, new_value);
        free_stage(stage);
      end
    end
  endtask

  // Pulse pci_rst_n with the given stages resolving late, idle or a number
  // of PCI clocks after a short lead pulse, and wait until the pads are back
  localparam int LATE_BOUND = 24;

  // The specification's bound for a short pulse with nothing posted
  localparam int IDLE_BOUND = 19;

  task automatic late_pulse(input int lead_clocks, input realtime width, input bit [STAGES-1:0] late,
                            input bit loses, output int clocks);
    realtime phase;
    realtime rise;
    phase = $urandom_range(2940, 30) / 100.0;
    rise = phase + width;
    rise = rise - 30.0 * $floor(rise / 30.0);
    if (rise < 0.3 || rise > 29.7) begin
      phase = phase < 15.0 ? phase + 0.6 : phase - 0.6;
    end
    @(posedge pci_clk);
    if (lead_clocks >= 0) begin
      #7.0;
      pci_rst_n = 1'b0;
      #3.0;
      pci_rst_n = 1'b1;
      repeat (lead_clocks) @(posedge pci_clk);
    end
    #(phase);
    pci_rst_n = 1'b0;
    #0.05;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (late[stage]) begin
        fork
          automatic int held = stage;
          resolve_late(held, loses && held == SAMPLER);
        join_none
      end
    end
    #(width - 0.05);
    pci_rst_n = 1'b1;
    while (!pci_pad_rst_n && pad_clocks < LATE_BOUND + 20) begin
      @(posedge pci_clk);
    end
    clocks = pad_clocks;
    check(pci_pad_rst_n && pad_clocks <= LATE_BOUND,
          $sformatf("%0.1f ns pulse %s, %s: pads off %0d PCI clocks after pci_rst_n rose", width,
                    lead_clocks < 0 ? "alone" : $sformatf("at %0d PCI clocks after a lead pulse", lead_clocks),
                    late_text(late, loses), pad_clocks));
    repeat (40) @(posedge pci_clk);
    settle();
    check(pci_pad_rst_n === 1'b1, "pads off again with no fall of pci_rst_n");
  endtask

  // Wait until the pads drive again after a PCI reset
  task automatic pads_back();
    while (!pci_pad_rst_n && pad_clocks < 400) begin
      @(posedge pci_clk);
    end
    check(pci_pad_rst_n, $sformatf("pads still off %0d PCI clocks after pci_rst_n rose", pad_clocks));
  endtask

  // Wait until both domains run and neither side holds its clear
  task automatic settle();
    wait (core_rst_n && pci_logic_rst_n && !core_down && !pci_down && !core_fifo_clear && !pci_fifo_clear);
    repeat (20) @(posedge pci_clk);
  endtask

  // Pulse rst_n at a random time for the given length in ns
  task automatic core_pulse(input realtime width);
    #($urandom_range(3000, 0) / 100.0);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    settle();
  endtask

  // Pulse pci_rst_n at a random time for the given length in ns
  task automatic pci_pulse(input realtime width);
    #($urandom_range(3000, 0) / 100.0);
    pci_rst_n = 1'b0;
    #(width);
    pci_rst_n = 1'b1;
    settle();
    pads_back();
  endtask

  // Post a number of writes and wait until the core has taken them
  task automatic post(input int count);
    produce_left = count;
    wait (produce_left == 0 && outstanding.size() == 0);
    repeat (10) @(posedge pci_clk);
  endtask

  // Pulse lengths: under a core clock, under three, a few PCI clocks, microseconds
  realtime widths [8] = '{0.5, 3.0, 12.0, 19.0, 60.0, 240.0, 1500.0, 4000.0};
  realtime pci_widths [8] = '{0.5, 3.0, 12.0, 19.0, 45.0, 60.0, 2000.0, 3000.0};

  initial begin
    // Power up with both pins low
    repeat (4) @(posedge pci_clk);
    rst_n = 1'b1;
    pci_rst_n = 1'b1;
    settle();

    // pci_rst_n alone with nothing posted since power-up
    $display("reset_crossing_tb: pci_rst_n pulses with nothing posted");
    for (int trial = 0; trial < 8; trial++) begin
      int repeated_before;
      repeated_before = repeated;
      pci_pulse(pci_widths[trial]);
      repeat (100) @(posedge pci_clk);
      check(repeated == repeated_before, $sformatf("pci_rst_n pulse of %0.1f ns with nothing posted: %0d words taken",
                                                   pci_widths[trial], repeated - repeated_before));
    end

    for (int grade = 0; grade < 2; grade++) begin
      core_half = grade == 0 ? 3.3335 : 3.75;

      // pci_rst_n alone after eight writes and an idle bus, then writes
      // again after 100 PCI clocks
      $display("reset_crossing_tb: pci_rst_n pulses after eight writes, core period %0.3f ns", 2 * core_half);
      for (int trial = 0; trial < 16; trial++) begin
        int repeated_before;
        int lost_before;
        post(8);
        repeated_before = repeated;
        lost_before = lost;
        pci_pulse(pci_widths[trial % 8]);
        repeat (100) @(posedge pci_clk);
        post(8);
        check(repeated == repeated_before && lost == lost_before,
              $sformatf("pci_rst_n pulse of %0.1f ns after eight writes: %0d taken again, %0d lost",
                        pci_widths[trial % 8], repeated - repeated_before, lost - lost_before));
      end

      // pci_rst_n alone in mid-traffic, where every write already posted
      // must still reach the core
      $display("reset_crossing_tb: pci_rst_n pulses with writes posted, core period %0.3f ns", 2 * core_half);
      produce_left = 1000000;
      for (int trial = 0; trial < 16; trial++) begin
        int repeated_before;
        int lost_before;
        repeated_before = repeated;
        lost_before = lost;
        repeat ($urandom_range(40, 5)) @(posedge pci_clk);
        pci_pulse(pci_widths[trial % 8]);
        repeat (20) @(posedge pci_clk);
        check(repeated == repeated_before && lost == lost_before,
              $sformatf("pci_rst_n pulse of %0.1f ns in traffic: %0d taken again, %0d lost",
                        pci_widths[trial % 8], repeated - repeated_before, lost - lost_before));
      end

      // A second short pci_rst_n pulse in the first clocks after the PCI
      // side leaves the reset of the first, while the core still
      // acknowledges that one
      $display("reset_crossing_tb: pci_rst_n pulses as the last reset ends, core period %0.3f ns", 2 * core_half);
      for (int trial = 0; trial < 16; trial++) begin
        int resets_before;
        pci_pulse(pci_widths[trial % 4]);
        pci_rst_n = 1'b0;
        #(pci_widths[trial % 4]);
        pci_rst_n = 1'b1;
        wait (!pci_logic_rst_n);
        wait (pci_logic_rst_n);
        repeat (trial % 4) @(posedge pci_clk);
        #($urandom_range(2900, 100) / 100.0);
        resets_before = pci_resets;
        pci_rst_n = 1'b0;
        #(pci_widths[(trial + 1) % 4]);
        pci_rst_n = 1'b1;
        repeat (3) @(posedge pci_clk);
        settle();
        pads_back();
        check(pci_resets > resets_before, $sformatf("pci_rst_n pulse %0d PCI clocks after the last reset ended: PCI logic not reset",
                                                    trial % 4));
      end
      $display("FIGURE pad_release_clocks %0d", pad_clocks_most);

      // rst_n alone in mid-traffic
      $display("reset_crossing_tb: rst_n pulses with writes posted, core period %0.3f ns", 2 * core_half);
      for (int trial = 0; trial < 24; trial++) begin
        int repeated_before;
        int lost_before;
        repeated_before = repeated;
        lost_before = lost;
        repeat ($urandom_range(40, 5)) @(posedge pci_clk);
        core_pulse(widths[trial % 8]);
        repeat (20) @(posedge pci_clk);
        check(lost == lost_before, $sformatf("rst_n pulse of %0.1f ns: posted writes lost: %0d", widths[trial % 8], lost - lost_before));
        check(repeated == repeated_before, $sformatf("rst_n pulse of %0.1f ns: %0d writes taken again",
                                                     widths[trial % 8], repeated - repeated_before));
      end
      produce_left = 0;
      $display("reset_crossing_tb: %0d posted, %0d taken, %0d dropped by core resets, %0d lost, %0d taken again",
               posted, taken, dropped, lost, repeated);

      // Short pulses on an empty inbound FIFO, each stage of the catch path
      // and of the pad chain resolving late, alone and together, and the
      // catch sampler losing the fall. A second pulse lands at every clock
      // of the handshake that a first one started.
      $display("reset_crossing_tb: pci_rst_n pulses with late synchronizer stages, core period %0.3f ns", 2 * core_half);
      repeat (40) @(posedge pci_clk);
      settle();
      pads_back();
      begin
        bit [STAGES-1:0] late_sets [11] = '{5'b00000, 5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10000,
                                           5'b00111, 5'b11000, 5'b11111, 5'b00010, 5'b11010};
        bit lose_sets [11] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
        realtime late_widths [7] = '{0.5, 4.0, 13.0, 28.0, 47.0, 95.0, 130.0};
        int idle_nominal_most = 0;
        int idle_late_most = 0;
        int paired_most = 0;
        for (int set = 0; set < 11; set++) begin
          int failures_before;
          int holds_before [STAGES];
          failures_before = failures;
          holds_before = stage_holds;
          for (int lead = -4; lead <= 28; lead++) begin
            for (int width = 0; width < 7; width++) begin
              int clocks;
              late_pulse(lead < 0 ? -1 : lead, late_widths[width], late_sets[set], lose_sets[set], clocks);
              if (lead < 0) begin
                check(clocks <= IDLE_BOUND, $sformatf("%0.1f ns pulse alone, %s: pads back %0d PCI clocks after pci_rst_n rose, the specification gives %0d",
                                                      late_widths[width], late_text(late_sets[set], lose_sets[set]), clocks, IDLE_BOUND));
              end
              if (lead >= 0) begin
                paired_most = clocks > paired_most ? clocks : paired_most;
              end else if (set == 0) begin
                idle_nominal_most = clocks > idle_nominal_most ? clocks : idle_nominal_most;
              end else begin
                idle_late_most = clocks > idle_late_most ? clocks : idle_late_most;
              end
            end
          end
          $display("reset_crossing_tb: %s: %0d failed checks", late_text(late_sets[set], lose_sets[set]),
                   failures - failures_before);
          for (int stage = 0; stage < STAGES; stage++) begin
            if (late_sets[set][stage]) begin
              check(stage_holds[stage] - holds_before[stage] == 33 * 7,
                    $sformatf("%s held in %0d of %0d pulses", stage_names[stage], stage_holds[stage] - holds_before[stage], 33 * 7));
            end
          end
        end
        $display("FIGURE late_idle_nominal_clocks %0d", idle_nominal_most);
        $display("FIGURE late_idle_late_clocks %0d", idle_late_most);
        $display("FIGURE late_paired_clocks %0d", paired_most);
      end
    end

    // Let the last writes drain
    repeat (40) @(posedge pci_clk);
    foreach (outstanding[i]) begin
      check(outstanding[i].may_drop, $sformatf("message %0d never taken", outstanding[i].number));
    end

    $display("reset_crossing_tb: %0d posted, %0d taken, %0d dropped by core resets, %0d lost, %0d taken again",
             posted, taken, dropped, lost, repeated);
    if (failures == 0) begin
      $display("PASS reset_crossing_tb: %0d checks", checks);
    end else begin
      $display("FAIL reset_crossing_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #30ms;
    $display("FAIL reset_crossing_tb: watchdog");
    $finish;
  end

endmodule
