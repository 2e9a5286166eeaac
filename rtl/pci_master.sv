// PCI master for processor accesses

module pci_master
  import zillah_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_down,

  // processor requests
  input  logic pm_valid,
  input  pm_msg_t pm_msg,
  output logic pm_pop,

  // completions into the inbound FIFO
  input  logic [4:0] in_free,
  output logic done_push,
  output in_msg_t done_msg,
  output logic done_pending,

  // bus as sampled
  input  logic [31:0] bus_ad,
  input  logic bus_frame_n,
  input  logic bus_irdy_n,
  input  logic bus_trdy_n,
  input  logic bus_devsel_n,
  input  logic bus_stop_n,

  // TRDY# and STOP# at the pads, as they will be sampled at the next edge
  input  logic now_trdy_n,
  input  logic now_stop_n,

  // arbitration
  output logic bridge_req,
  input  logic bridge_gnt,

  // drive for the next edge
  output logic ad_load,
  output logic [31:0] ad,
  output logic ad_drive,
  output logic [3:0] cbe_n,
  output logic cbe_drive,
  output logic frame_n,
  output logic frame_drive,
  output logic irdy_n,
  output logic irdy_drive,
  output logic data_check,
  output logic own_address,
  output logic perr_window
);

  typedef enum logic [2:0] {
    M_IDLE,
    M_ADDR,
    M_DATA,
    M_TURN,
    M_DONE,
    M_BACKOFF
  } master_state_t;

  master_state_t state_q;
  logic [2:0] clocks_q;
  logic devsel_seen_q;
  logic retry_q;
  logic error_q;
  logic backoff_q;
  logic [31:0] data_q;
  logic data_clk;
  logic write;
  logic [3:0] command;
  logic [31:0] address;
  logic bus_idle;
  logic devsel;
  logic trdy;
  logic stop;
  logic start;
  logic target_end;
  logic target_abort;
  logic master_abort;
  logic finish;
  logic phase_end;

  assign write = pm_msg.kind[0];
  assign bus_idle = bus_frame_n && bus_irdy_n;
  assign devsel = !bus_devsel_n;
  assign trdy = !bus_trdy_n;
  assign stop = !bus_stop_n;

  // Command and address for each request kind
  always_comb begin
    case (pm_msg.kind)
      PM_MEM_READ: command = 4'b0110;
      PM_MEM_WRITE: command = 4'b0111;
      PM_IO_READ: command = 4'b0010;
      PM_IO_WRITE: command = 4'b0011;
      PM_CFG_READ: command = 4'b1010;
      default: command = 4'b1011;
    endcase
  end

  always_comb begin
    case (pm_msg.kind)
      PM_MEM_READ, PM_MEM_WRITE: address = {pm_msg.addr[31:2], 2'b00};
      PM_IO_READ, PM_IO_WRITE: address = {16'h0000, pm_msg.addr[15:0]};
      default: address = pm_msg.addr;
    endcase
  end

  // Request and start on a granted idle bus
  assign bridge_req = pm_valid && !core_down && state_q == M_IDLE;
  assign start = bridge_req && bridge_gnt && bus_idle;

  // Ends of the data phase; DEVSEL# counts from the clock after the address
  assign target_end = devsel && (trdy || stop);
  assign target_abort = stop && !devsel && devsel_seen_q;
  assign master_abort = clocks_q == 3'd4 && !devsel && !devsel_seen_q;
  assign finish = state_q == M_DATA && clocks_q != 3'd0
               && (target_end || target_abort || master_abort);

  // TRDY# or STOP# at the pads ends the data phase at the next edge
  assign phase_end = !now_trdy_n || !now_stop_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= M_IDLE;
      clocks_q <= 3'd0;
      devsel_seen_q <= 1'b0;
      retry_q <= 1'b0;
      error_q <= 1'b0;
      backoff_q <= 1'b0;
    end else begin
      case (state_q)
        M_IDLE: begin
          if (start) begin
            state_q <= M_ADDR;
          end
        end
        M_ADDR: begin
          state_q <= M_DATA;
          clocks_q <= 3'd0;
          devsel_seen_q <= 1'b0;
        end
        M_DATA: begin
          if (clocks_q != 3'd4) begin
            clocks_q <= clocks_q + 3'd1;
          end
          if (clocks_q != 3'd0 && devsel) begin
            devsel_seen_q <= 1'b1;
          end
          if (finish) begin
            state_q <= M_TURN;
            retry_q <= target_end && !trdy;
            error_q <= target_abort || master_abort;
          end
        end
        M_TURN: begin
          state_q <= retry_q ? M_BACKOFF : M_DONE;
          backoff_q <= 1'b0;
        end
        M_DONE: begin
          if (core_down || in_free != 5'd0) begin
            state_q <= M_IDLE;
          end
        end
        default: begin
          backoff_q <= 1'b1;
          if (backoff_q) begin
            state_q <= M_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the read data, or all ones after an abort
  clock_gate u_data_gate (
    .clk(clk),
    .enable(finish),
    .test_enable(test_mode),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (target_end && trdy) begin
      data_q <= bus_ad;
    end else begin
      data_q <= '1;
    end
  end

  // Drive the bus two edges after the decision. The single data phase
  // ends at the edge where the pads show TRDY# or STOP#, so IRDY# is
  // deasserted and AD and C/BE# are released from them in the clock after
  // it, as PCI asks; the sampled bus would keep each one clock longer.
  // IRDY# is then driven high for that clock alone. A master abort is
  // decided from the sampled bus instead, in the clock before IRDY# is
  // driven high.
  always_comb begin
    ad_load = 1'b0;
    ad = address;
    ad_drive = 1'b0;
    cbe_n = 4'hf;
    cbe_drive = 1'b0;
    frame_n = 1'b1;
    frame_drive = 1'b0;
    irdy_n = 1'b1;
    irdy_drive = 1'b0;
    case (state_q)
      M_IDLE: begin
        if (start) begin
          ad_load = 1'b1;
          ad_drive = 1'b1;
          cbe_n = command;
          cbe_drive = 1'b1;
          frame_n = 1'b0;
          frame_drive = 1'b1;
        end else if (bridge_gnt && bus_idle) begin
          ad_drive = 1'b1;
          cbe_drive = 1'b1;
        end
      end
      M_ADDR: begin
        ad_load = write;
        ad = pm_msg.data;
        ad_drive = write;
        cbe_n = ~pm_msg.byte_en;
        cbe_drive = 1'b1;
        frame_drive = 1'b1;
        irdy_n = 1'b0;
        irdy_drive = 1'b1;
      end
      M_DATA: begin
        if (!finish) begin
          ad_drive = write && !phase_end;
          cbe_n = ~pm_msg.byte_en;
          cbe_drive = !phase_end;
          irdy_n = phase_end;
          irdy_drive = 1'b1;
        end else if (master_abort) begin
          irdy_drive = 1'b1;
        end
      end
      default: begin
        if (state_q != M_TURN && bridge_gnt && bus_idle) begin
          ad_drive = 1'b1;
          cbe_drive = 1'b1;
        end
      end
    endcase
  end

  // Check parity on read data taken
  assign data_check = finish && target_end && trdy && !write;

  // Completion message
  assign pm_pop = state_q == M_DONE && !core_down && in_free != 5'd0;
  assign done_push = pm_pop;
  assign done_pending = state_q == M_DONE;
  assign own_address = state_q == M_DATA && clocks_q == 3'd0;

  // The target of a write asserts PERR# two clocks after the data phase,
  // the clock in which the master stands in M_TURN
  assign perr_window = state_q == M_TURN && write && !retry_q && !error_q;

  always_comb begin
    done_msg = '0;
    done_msg.kind = IN_MASTER_DONE;
    done_msg.last = !write;
    done_msg.error = error_q;
    done_msg.data = write ? 32'h0000_0000 : data_q;
  end

endmodule
