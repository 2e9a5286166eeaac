// Reset sequencing for the core and PCI domains

module clock_reset (
  input  logic core_clk,
  input  logic pci_clk,
  input  logic rst_n,
  input  logic pci_rst_n,
  input  logic test_mode,

  // core domain
  input  logic core_inbound_empty,
  output logic core_rst_n,
  output logic core_stopping,
  output logic core_fifo_clear,
  output logic pci_down,

  // PCI domain
  input  logic pci_pushing,
  output logic pci_logic_rst_n,
  output logic pci_pad_rst_n,
  output logic pci_fifo_clear,
  output logic pci_stopping,
  output logic core_down
);

  typedef enum logic [1:0] {
    RUN = 2'd0,
    STOP = 2'd1,
    RESET = 2'd2,
    RELEASE = 2'd3
  } phase_t;

  phase_t core_phase;
  phase_t pci_phase;

  logic core_pin;
  logic core_sees_pci_pin;
  logic core_sees_pci_stop;
  logic core_sees_pci_ack;
  logic core_ack;
  logic [3:0] core_quiet;
  logic core_stop;
  logic core_ack_q;
  logic core_reset_q;
  logic core_clear_q;

  logic pci_pin;
  logic pci_sees_core_pin;
  logic pci_sees_core_stop;
  logic pci_sees_core_ack;
  logic pci_ack;
  logic [3:0] pci_quiet;
  logic pci_stop;
  logic pci_ack_q;
  logic pci_reset_q;
  logic pci_clear_q;
  logic pad_stage;
  logic pad_pin_n;
  logic pad_clear_n;
  logic pad_reset_seen;
  logic pad_rst_q;
  logic both_pins_n;
  logic core_catch_n;
  logic pci_catch_n;
  logic core_logic_n;
  logic pci_logic_n;
  logic core_both_stage;
  logic core_both_n;
  logic pci_both_stage;
  logic pci_both_n;
  logic core_both_rst_n;
  logic pci_both_rst_n;

  // Reset both domains at once while both pins are low, as at power-up.
  // Each domain takes the condition through a reset synchronizer, so that
  // the pins reach no other register directly.
  assign both_pins_n = rst_n | pci_rst_n;

  always_ff @(posedge core_clk or negedge both_pins_n) begin
    if (!both_pins_n) begin
      core_both_stage <= 1'b0;
      core_both_n <= 1'b0;
    end else begin
      core_both_stage <= 1'b1;
      core_both_n <= core_both_stage;
    end
  end

  always_ff @(posedge pci_clk or negedge both_pins_n) begin
    if (!both_pins_n) begin
      pci_both_stage <= 1'b0;
      pci_both_n <= 1'b0;
    end else begin
      pci_both_stage <= 1'b1;
      pci_both_n <= pci_both_stage;
    end
  end

  // Take the handshake registers' reset from the pins in test modes. They
  // share scan chains with the power-up synchronizers, whose shifted zeros
  // would otherwise clear them during shift.
  test_mux u_core_both_mux (
    .functional(core_both_n),
    .test(rst_n),
    .test_mode(test_mode),
    .selected(core_both_rst_n)
  );

  test_mux u_pci_both_mux (
    .functional(pci_both_n),
    .test(pci_rst_n),
    .test_mode(test_mode),
    .selected(pci_both_rst_n)
  );

  // Catch an rst_n pulse shorter than a clock, which a sampler alone can
  // miss. The catch falls with the pin and rises at the first core edge
  // after it, and the core samples it in place of the pin. It feeds its
  // sampler alone, as the first stage of a reset synchronizer.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_catch_n <= 1'b0;
    end else begin
      core_catch_n <= 1'b1;
    end
  end

  // Sample both pins in both domains, pci_rst_n in its own domain through
  // the pad side's request. The synchronizers have no reset of their own
  // because they are what brings the domains out of reset.
  sync_2ff #(.WIDTH(3)) u_core_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d({core_catch_n, pci_rst_n, pci_stop}),
    .q({core_pin, core_sees_pci_pin, core_sees_pci_stop})
  );

  sync_2ff #(.WIDTH(1)) u_core_ack_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(pci_ack_q),
    .q(core_sees_pci_ack)
  );

  sync_2ff #(.WIDTH(3)) u_pci_sync (
    .clk(pci_clk),
    .rst_n(1'b1),
    .d({pci_catch_n, rst_n, core_stop}),
    .q({pci_pin, pci_sees_core_pin, pci_sees_core_stop})
  );

  sync_2ff #(.WIDTH(1)) u_pci_ack_sync (
    .clk(pci_clk),
    .rst_n(1'b1),
    .d(core_ack_q),
    .q(pci_sees_core_ack)
  );

  // Core phase: stop the PCI side, reset, release
  always_ff @(posedge core_clk or negedge core_both_rst_n) begin
    if (!core_both_rst_n) begin
      core_phase <= RESET;
    end else begin
      case (core_phase)
        RUN: begin
          if (!core_pin && !core_sees_pci_ack) begin
            core_phase <= STOP;
          end
        end
        STOP: begin
          if (core_sees_pci_ack || !core_sees_pci_pin) begin
            core_phase <= RESET;
          end
        end
        RESET: begin
          if (core_pin) begin
            core_phase <= RELEASE;
          end
        end
        default: begin
          core_phase <= RUN;
        end
      endcase
    end
  end

  // Acknowledge a PCI stop once the inbound FIFO has drained for four cycles
  always_ff @(posedge core_clk) begin
    if (!core_sees_pci_stop) begin
      core_quiet <= '0;
    end else if (core_inbound_empty) begin
      core_quiet <= {core_quiet[2:0], 1'b1};
    end else begin
      core_quiet <= '0;
    end
  end

  // Register every level that crosses, so that no decode can glitch into a synchronizer
  always_ff @(posedge core_clk or negedge core_both_rst_n) begin
    if (!core_both_rst_n) begin
      core_reset_q <= 1'b1;
      core_clear_q <= 1'b1;
      core_stop <= 1'b1;
      core_ack_q <= 1'b0;
    end else begin
      core_reset_q <= (core_phase == RESET);

      // Hold the clear while the PCI side's acknowledge is seen. The PCI
      // side clears its pointers a PCI clock after it acknowledges, so a
      // clear of the RESET clock alone can end while the core still sees
      // the old write pointer and pops entries that are not there.
      core_clear_q <= (core_phase == RESET) || core_ack || core_sees_pci_ack;
      core_stop <= (core_phase != RUN);
      core_ack_q <= core_ack;
    end
  end

  assign core_ack = core_sees_pci_stop && core_quiet[3];

  // PCI phase, the mirror image of the core's
  always_ff @(posedge pci_clk or negedge pci_both_rst_n) begin
    if (!pci_both_rst_n) begin
      pci_phase <= RESET;
    end else begin
      case (pci_phase)
        RUN: begin
          if (!pci_pin && !pci_sees_core_ack) begin
            pci_phase <= STOP;
          end
        end
        STOP: begin
          if (pci_sees_core_ack || !pci_sees_core_pin) begin
            pci_phase <= RESET;
          end
        end

        // Leave only once the pad side has noted this reset, so that it
        // cannot miss it, and once the request has cleared the synchronizer,
        // so that RUN does not take the same pin fall again. A pin fall at
        // the exit edge is safe either way, because the pad chain releases
        // after the reset has ended, and the request then stays for RUN.
        RESET: begin
          if (pci_pin && pad_reset_seen) begin
            pci_phase <= RELEASE;
          end
        end
        default: begin
          pci_phase <= RUN;
        end
      endcase
    end
  end

  // Acknowledge a core stop once no word has been pushed for four clocks
  always_ff @(posedge pci_clk) begin
    if (!pci_sees_core_stop) begin
      pci_quiet <= '0;
    end else if (!pci_pushing) begin
      pci_quiet <= {pci_quiet[2:0], 1'b1};
    end else begin
      pci_quiet <= '0;
    end
  end

  always_ff @(posedge pci_clk or negedge pci_both_rst_n) begin
    if (!pci_both_rst_n) begin
      pci_reset_q <= 1'b1;
      pci_clear_q <= 1'b1;
      pci_stop <= 1'b1;
      pci_ack_q <= 1'b0;
    end else begin
      pci_reset_q <= (pci_phase == RESET);
      pci_clear_q <= (pci_phase == RESET) || pci_ack;
      pci_stop <= (pci_phase != RUN);
      pci_ack_q <= pci_ack;
    end
  end

  assign pci_ack = pci_sees_core_stop && pci_quiet[3];

  // Turn the PCI output enables off as soon as the pin falls
  always_ff @(posedge pci_clk or negedge pci_rst_n) begin
    if (!pci_rst_n) begin
      pad_stage <= 1'b0;
      pad_pin_n <= 1'b0;
    end else begin
      pad_stage <= 1'b1;
      pad_pin_n <= pad_stage;
    end
  end

  // Clear the pad side from the pin in test modes, where pad_pin_n shifts scan data
  test_mux u_pad_clear_mux (
    .functional(pad_pin_n),
    .test(pci_rst_n),
    .test_mode(test_mode),
    .selected(pad_clear_n)
  );

  // Keep the enables off until the PCI logic has been reset and has left
  // that reset. After a pulse shorter than the handshake the reset comes
  // well after the pin rises, and the target's and arbiter's old state must
  // not reach the pads in between.
  always_ff @(posedge pci_clk or negedge pad_clear_n) begin
    if (!pad_clear_n) begin
      pad_reset_seen <= 1'b0;
      pad_rst_q <= 1'b0;
    end else begin
      pad_reset_seen <= pad_reset_seen || pci_reset_q;
      pad_rst_q <= pad_reset_seen && !pci_reset_q;
    end
  end

  // Ask the phase machine for a reset whenever the pad side is cleared, and
  // hold the request until the pad side has noted one. The phase machine
  // then acts on the same pin falls as the pads, however short, and the
  // sampler cannot lose one.
  always_ff @(posedge pci_clk or negedge pad_clear_n) begin
    if (!pad_clear_n) begin
      pci_catch_n <= 1'b0;
    end else begin
      pci_catch_n <= pad_reset_seen;
    end
  end

  // Take the resets straight from the pins in test modes. The power-up
  // condition also acts directly, because the phase registers start in any
  // state and see no edge when their synchronizer already powered up low.
  assign core_logic_n = !core_reset_q && core_both_n;
  assign pci_logic_n = !pci_reset_q && pci_both_n;

  test_mux u_core_reset_mux (
    .functional(core_logic_n),
    .test(rst_n),
    .test_mode(test_mode),
    .selected(core_rst_n)
  );

  test_mux u_pci_reset_mux (
    .functional(pci_logic_n),
    .test(pci_rst_n),
    .test_mode(test_mode),
    .selected(pci_logic_rst_n)
  );

  test_mux u_pad_reset_mux (
    .functional(pad_rst_q),
    .test(pci_rst_n),
    .test_mode(test_mode),
    .selected(pci_pad_rst_n)
  );

  assign core_fifo_clear = core_clear_q || !core_both_n;
  assign pci_fifo_clear = pci_clear_q || !pci_both_n;
  assign pci_stopping = pci_stop;
  assign core_stopping = core_stop;
  assign pci_down = core_sees_pci_stop;
  assign core_down = pci_sees_core_stop;

endmodule
