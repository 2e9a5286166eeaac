// PCI target for the memory and register windows

module pci_target
  import zillah_pkg::*;
#(
  parameter int DISCARD_BITS = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_down,

  // bus as sampled
  input  logic [31:0] bus_ad,
  input  logic [3:0] bus_cbe_n,
  input  logic bus_frame_n,
  input  logic bus_irdy_n,
  input  logic bus_trdy_n,
  input  logic bus_stop_n,
  input  logic bus_address,
  input  logic parity_error,
  input  logic own_address,

  // FRAME# and IRDY# at the pads, as they will be sampled at the next edge
  input  logic now_frame_n,
  input  logic now_irdy_n,

  // own TRDY# and STOP# as they will be sampled at the next edge
  input  logic drive_trdy_n,
  input  logic drive_stop_n,

  // inbound FIFO, shared with the master
  input  logic [4:0] in_free,
  input  logic master_pending,
  output logic push,
  output in_msg_t msg,

  // read stream
  input  logic rd_valid,
  input  rd_msg_t rd_msg,
  output logic rd_pop,

  // drive for the next edge
  output logic ad_load,
  output logic [31:0] ad,
  output logic ad_drive,
  output logic trdy_n,
  output logic devsel_n,
  output logic stop_n,
  output logic drive,
  output logic data_check,

  // status pulses
  output logic evt_parity,
  output logic evt_discard
);

  localparam logic [23:2] WINDOW_END = '1;

  // A subsequent data phase must complete within eight clocks of the last
  // one, so STOP# is driven after this many clocks without a word.
  localparam logic [2:0] WAIT_LIMIT = 3'd6;

  typedef enum logic [2:0] {
    T_IDLE,
    T_DECODE,
    T_WRITE,
    T_READ,
    T_STOP,
    T_FLOAT
  } target_state_t;

  target_state_t state_q;
  target_state_t state_next;

  // transaction
  logic hit_q;
  logic reg_q;
  logic write_q;
  logic [3:0] command_q;
  logic [1:0] order_q;
  logic [23:2] addr_q;
  logic addr_clk;
  logic addr_enable;
  logic [23:2] addr_next;

  // posted phases, and the closing message owed after an open end
  logic data_push;
  logic data_last;
  logic open_q;
  logic open_next;
  logic close_q;
  logic [23:2] close_addr_q;
  logic close_clk;
  logic close_push;
  logic [3:0] pushes;

  // delayed read
  logic delayed_valid_q;
  logic delayed_reg_q;
  logic [23:2] delayed_addr_q;
  logic [1:0] delayed_order_q;
  logic [3:0] delayed_command_q;
  logic delayed_clk;
  logic [1:0] drain_count_q;
  logic draining;
  logic drain_more;
  logic drain_done;
  logic release_q;
  logic popped_q;
  logic last_popped_q;
  logic read_end;
  logic cut_q;
  logic cut_first_q;
  logic [23:5] cut_line_q;
  logic cut_clk;
  logic cut_take;
  logic cut_end;
  logic cut_void;

  // next read words, held beside the AD register
  logic [1:0] hold_count_q;
  logic hold_head_q;
  logic hold_tail;
  logic [1:0] hold_last_q;
  logic [1:0][31:0] hold_data_q;
  logic hold_fill;
  logic fill_enable;
  logic [2:0] wait_q;
  logic [DISCARD_BITS-1:0] discard_q;
  logic discard_clk;
  logic discard_enable;

  // bus terms
  logic frame;
  logic irdy;
  logic trdy;
  logic stop;
  logic trdy_next;
  logic stop_next;
  logic frame_now;
  logic irdy_now;
  logic in_phase;
  logic finish_now;
  logic hold_phase;
  logic write_xfer;
  logic mem_hit;
  logic reg_hit;
  logic command_ok;
  logic capture;

  // decisions
  logic [4:0] need;
  logic room;
  logic match;
  logic request_push;
  logic release_push;
  logic drain_pop;
  logic read_load;
  logic word_ready;
  logic word_final;
  logic expire;
  logic attempt;
  logic claim;
  logic out_trdy;
  logic out_stop;

  assign frame = !bus_frame_n;
  assign irdy = !bus_irdy_n;
  assign trdy = !bus_trdy_n;
  assign stop = !bus_stop_n;
  assign trdy_next = !drive_trdy_n;
  assign stop_next = !drive_stop_n;
  assign frame_now = !now_frame_n;
  assign irdy_now = !now_irdy_n;

  // Decode the windows and commands
  assign mem_hit = bus_ad[31:24] == PCI_MEM_BASE[31:24];
  assign reg_hit = bus_ad[31:12] == PCI_REG_BASE[31:12];

  always_comb begin
    case (bus_cbe_n)
      4'b0110, 4'b0111, 4'b1100, 4'b1110, 4'b1111: command_ok = 1'b1;
      default: command_ok = 1'b0;
    endcase
  end

  assign capture = state_q == T_IDLE && bus_address && !own_address;

  // A transaction ends at a completed phase without FRAME#. The end, and
  // the completion of each phase, are taken from FRAME# and IRDY# at the
  // pads, so that DEVSEL#, TRDY# and STOP# are deasserted in the clock
  // after the last phase and a read burst moves one word a clock. A phase
  // with TRDY# asserted that IRDY# does not meet keeps AD, TRDY# and
  // STOP#, because PCI lets the target change nothing until it completes.
  // The pads only select between prepared values: the AD load, the head of
  // the held words, and TRDY#, STOP# and DEVSEL# for the next edge.
  assign in_phase = state_q == T_WRITE || state_q == T_READ || state_q == T_STOP;
  assign finish_now = !frame_now && irdy_now && (trdy_next || stop_next);
  assign hold_phase = trdy_next && !irdy_now;

  assign write_xfer = write_q && irdy && trdy
                   && (in_phase || state_q == T_FLOAT);

  // Count every entry still owed to the inbound FIFO before a new phase
  assign need = 5'(write_xfer) + 5'(trdy_next) + 5'(close_q)
              + 5'(release_q) + 5'd1;
  assign room = !core_down && !master_pending && in_free >= need;

  assign match = delayed_valid_q && !draining
              && delayed_reg_q == reg_q
              && delayed_addr_q == addr_q
              && delayed_order_q == order_q
              && delayed_command_q == command_q;

  // The held word goes on AD next. It is the last of the transaction when
  // it ends the stream, the window, a burst in another order or the words
  // before a cut.
  assign word_ready = hold_count_q != 2'd0 && !core_down;
  assign word_final = hold_last_q[hold_head_q] || !reg_q && addr_q == WINDOW_END
                   || order_q != 2'b00 || cut_end;

  always_comb begin
    state_next = state_q;
    claim = 1'b0;
    out_trdy = 1'b0;
    out_stop = 1'b0;
    read_load = 1'b0;
    request_push = 1'b0;
    case (state_q)
      T_IDLE: begin
        if (capture) begin
          state_next = T_DECODE;
        end
      end
      // Claim with slow DEVSEL#. The decision waits for the address PAR,
      // sampled one clock after the address, so that a parity error can
      // leave DEVSEL# deasserted.
      T_DECODE: begin
        if (!hit_q || parity_error) begin
          state_next = T_IDLE;
        end else begin
          claim = 1'b1;
          if (core_down) begin
            out_stop = 1'b1;
            state_next = T_STOP;
          end else if (write_q) begin
            if (room) begin
              out_trdy = 1'b1;
              out_stop = reg_q || order_q != 2'b00 || addr_q == WINDOW_END;
              state_next = out_stop ? T_STOP : T_WRITE;
            end else begin
              out_stop = 1'b1;
              state_next = T_STOP;
            end
          end else if (match) begin
            // Retry the repeat until the first word has arrived
            if (word_ready) begin
              read_load = 1'b1;
              out_trdy = 1'b1;
              out_stop = word_final;
              state_next = word_final ? T_STOP : T_READ;
            end else begin
              out_stop = 1'b1;
              state_next = T_STOP;
            end
          end else begin
            // A new read may follow a release while one older stream
            // still drains, since its words come after that stream's last.
            request_push = !delayed_valid_q && !release_q && drain_count_q != 2'd2
                        && !close_q && !master_pending && in_free != 5'd0;
            out_stop = 1'b1;
            state_next = T_STOP;
          end
        end
      end
      T_WRITE: begin
        claim = 1'b1;
        if (hold_phase) begin
          out_trdy = 1'b1;
        end else if (!room || addr_next == WINDOW_END && trdy_next) begin
          out_stop = 1'b1;
          state_next = T_STOP;
        end else begin
          out_trdy = 1'b1;
          if (addr_next == WINDOW_END) begin
            out_stop = 1'b1;
            state_next = T_STOP;
          end
        end
      end
      // Drive the next word with TRDY# at the edge where a phase completes,
      // or as soon as it arrives after a wait. Disconnect once the wait
      // would pass the subsequent-phase latency.
      T_READ: begin
        claim = 1'b1;
        if (hold_phase) begin
          out_trdy = 1'b1;
        end else if (word_ready) begin
          read_load = 1'b1;
          out_trdy = 1'b1;
          out_stop = word_final;
          if (word_final) begin
            state_next = T_STOP;
          end
        end else if (core_down || !trdy_next && wait_q == WAIT_LIMIT) begin
          out_stop = 1'b1;
          state_next = T_STOP;
        end
      end
      T_STOP: begin
        claim = 1'b1;
        out_stop = 1'b1;
        out_trdy = hold_phase;
      end
      default: begin
        state_next = T_IDLE;
      end
    endcase

    // End every transaction at the pads' last phase
    if (in_phase && finish_now) begin
      claim = 1'b0;
      out_trdy = 1'b0;
      out_stop = 1'b0;
      read_load = 1'b0;
      state_next = T_FLOAT;
    end
  end

  // Outputs, asserted low on the bus
  assign drive = claim || state_q != T_IDLE && state_q != T_DECODE
              && state_q != T_FLOAT;
  assign devsel_n = !claim;
  assign trdy_n = !out_trdy;
  assign stop_n = !out_stop;
  assign ad_drive = claim && !write_q;
  assign ad_load = read_load;
  assign ad = hold_data_q[hold_head_q];

  // Address of the next posted phase or the next read word
  assign addr_next = addr_q + 22'(write_xfer);
  assign addr_enable = capture || write_xfer || read_load;

  clock_gate u_addr_gate (
    .clk(clk),
    .enable(addr_enable),
    .test_enable(test_mode),
    .gclk(addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      hit_q <= 1'b0;
      reg_q <= 1'b0;
      write_q <= 1'b0;
      command_q <= 4'h0;
      order_q <= 2'b00;
    end else if (capture) begin
      addr_q <= bus_ad[23:2];
      hit_q <= (mem_hit || reg_hit) && command_ok;
      reg_q <= reg_hit;
      write_q <= bus_cbe_n[0];
      command_q <= bus_cbe_n;
      order_q <= bus_ad[1:0];
    end else begin
      addr_q <= addr_q + 22'd1;
    end
  end

  // Push each posted phase as it completes. It is the last one when the
  // master ends with it or it carries STOP#. A transaction that ends on a
  // phase without data (STOP# alone) is closed by one more message at the
  // address of its last word, with no byte enabled, unless that word ended
  // its line anyway.
  assign data_push = write_xfer;
  assign data_last = !frame || stop;
  assign open_next = data_push ? !data_last : open_q;
  assign close_push = close_q && !data_push && !master_pending && !core_down
                   && in_free != 5'd0;

  clock_gate u_close_gate (
    .clk(clk),
    .enable(data_push),
    .test_enable(test_mode),
    .gclk(close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_addr_q <= '0;
    end else begin
      close_addr_q <= addr_q;
    end
  end

  // Record the delayed read that was pushed
  clock_gate u_delayed_gate (
    .clk(clk),
    .enable(request_push),
    .test_enable(test_mode),
    .gclk(delayed_clk)
  );

  always_ff @(posedge delayed_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_reg_q <= 1'b0;
      delayed_addr_q <= '0;
      delayed_order_q <= 2'b00;
      delayed_command_q <= 4'h0;
    end else begin
      delayed_reg_q <= reg_q;
      delayed_addr_q <= addr_q;
      delayed_order_q <= order_q;
      delayed_command_q <= command_q;
    end
  end

  // Cut the delayed read at the lowest line from its start on that a
  // posted write reaches while the read waits for its repeat. The words
  // fetched so far may be older than the write, wherever they wait, so the
  // burst ends on the word before that line. A write to the start line,
  // or to the register being read, ends the delayed read at once, and its
  // repeat is taken as a new read.
  assign cut_take = write_xfer && bus_cbe_n != 4'hf
                 && delayed_valid_q && delayed_reg_q == reg_q
                 && (reg_q ? addr_q == delayed_addr_q
                           : addr_q[23:5] >= delayed_addr_q[23:5]
                             && (!cut_q || addr_q[23:5] < cut_line_q));
  assign cut_end = cut_q && addr_q + 22'd1 == {cut_line_q, 3'd0};
  assign cut_void = delayed_valid_q && cut_first_q;

  clock_gate u_cut_gate (
    .clk(clk),
    .enable(cut_take),
    .test_enable(test_mode),
    .gclk(cut_clk)
  );

  always_ff @(posedge cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_line_q <= '0;
    end else begin
      cut_line_q <= addr_q[23:5];
    end
  end

  // Discard a delayed read that its master does not repeat in time
  assign attempt = state_q == T_DECODE && hit_q && !write_q && match;
  assign discard_enable = request_push || attempt
                       || delayed_valid_q && !(&discard_q);
  assign expire = delayed_valid_q && (&discard_q) && state_q == T_IDLE;

  clock_gate u_discard_gate (
    .clk(clk),
    .enable(discard_enable),
    .test_enable(test_mode),
    .gclk(discard_clk)
  );

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_q <= '0;
    end else if (request_push || attempt) begin
      discard_q <= '0;
    end else begin
      discard_q <= discard_q + 1'b1;
    end
  end

  // Keep the next two stream words beside the AD register. The read FIFO
  // is popped whenever a place is free, so that its pointers see registers
  // only and the pads reach no further than the choice of the head word.
  assign read_end = state_q == T_FLOAT && popped_q || expire || cut_void;
  assign fill_enable = delayed_valid_q && !draining && !read_end && !core_down;
  assign hold_fill = fill_enable && rd_valid && hold_count_q != 2'd2;
  assign hold_tail = hold_head_q ^ hold_count_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count_q <= 2'd0;
      hold_head_q <= 1'b0;
    end else if (core_down || read_end) begin
      hold_count_q <= 2'd0;
    end else begin
      hold_count_q <= hold_count_q + 2'(hold_fill) - 2'(read_load);
      if (read_load) begin
        hold_head_q <= !hold_head_q;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_hold
    logic slot_load;
    logic slot_clk;

    assign slot_load = hold_fill && hold_tail == 1'(slot);

    clock_gate u_gate (
      .clk(clk),
      .enable(slot_load),
      .test_enable(test_mode),
      .gclk(slot_clk)
    );

    logic slot_last;
    logic [31:0] slot_data;

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_last <= 1'b0;
        slot_data <= '0;
      end else begin
        slot_last <= rd_msg.last;
        slot_data <= rd_msg.data;
      end
    end

    assign hold_last_q[slot] = slot_last;
    assign hold_data_q[slot] = slot_data;
  end

  // Count the clocks of a read burst without TRDY#
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else if (state_q != T_READ || trdy_next) begin
      wait_q <= '0;
    end else if (wait_q != WAIT_LIMIT) begin
      wait_q <= wait_q + 3'd1;
    end
  end

  // Drop the words of released streams, each up to and including its last
  assign draining = drain_count_q != 2'd0;
  assign drain_pop = draining && rd_valid && !core_down;
  assign drain_more = read_end && !last_popped_q;
  assign drain_done = drain_pop && rd_msg.last;
  assign rd_pop = hold_fill || drain_pop;

  assign release_push = release_q && !data_push && !close_q && !master_pending && !core_down && in_free != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= T_IDLE;
      open_q <= 1'b0;
      close_q <= 1'b0;
      delayed_valid_q <= 1'b0;
      drain_count_q <= 2'd0;
      release_q <= 1'b0;
      popped_q <= 1'b0;
      last_popped_q <= 1'b0;
      cut_q <= 1'b0;
      cut_first_q <= 1'b0;
    end else begin
      state_q <= state_next;
      open_q <= open_next && state_q != T_FLOAT;
      if (core_down) begin
        close_q <= 1'b0;
      end else if (state_q == T_FLOAT && open_next && !reg_q) begin
        close_q <= data_push ? addr_q[4:2] != 3'd7 : close_addr_q[4:2] != 3'd7;
      end else if (close_push) begin
        close_q <= 1'b0;
      end

      // words driven with TRDY# in this transaction, and the stream's end
      if (capture) begin
        popped_q <= 1'b0;
      end
      if (read_load) begin
        popped_q <= 1'b1;
      end
      if (request_push) begin
        last_popped_q <= 1'b0;
      end
      if (hold_fill && rd_msg.last) begin
        last_popped_q <= 1'b1;
      end

      // lowest line cut by a posted write
      if (request_push) begin
        cut_q <= 1'b0;
        cut_first_q <= 1'b0;
      end
      if (cut_take) begin
        cut_q <= 1'b1;
        cut_first_q <= addr_q[23:5] == delayed_addr_q[23:5];
      end

      // delayed read bookkeeping
      if (core_down) begin
        delayed_valid_q <= 1'b0;
        drain_count_q <= 2'd0;
        release_q <= 1'b0;
      end else begin
        if (request_push) begin
          delayed_valid_q <= 1'b1;
        end
        if (read_end) begin
          delayed_valid_q <= 1'b0;
        end
        if (drain_more) begin
          release_q <= 1'b1;
        end
        drain_count_q <= drain_count_q + 2'(drain_more) - 2'(drain_done);
        if (release_push) begin
          release_q <= 1'b0;
        end
      end
    end
  end

  // Check parity on accepted posted phases and on every address phase
  assign data_check = write_xfer;
  assign evt_parity = state_q == T_DECODE && parity_error;
  assign evt_discard = expire && !core_down;

  // Inbound message
  assign push = data_push || close_push || request_push || release_push;

  // Check one message a clock
  assign pushes = {data_push, close_push, request_push, release_push};

  assert property (@(posedge clk) disable iff (!rst_n)
                   (pushes & (pushes - 4'd1)) == 4'd0);

  // At most two released streams drain at once
  assert property (@(posedge clk) disable iff (!rst_n) drain_count_q != 2'd3);

  always_comb begin
    msg = '0;
    if (data_push) begin
      msg.kind = reg_q ? IN_REG_WRITE : IN_MEM_WRITE;
      msg.last = data_last;
      msg.addr = addr_q;
      msg.byte_en = ~bus_cbe_n;
      msg.data = bus_ad;
    end else if (close_push) begin
      msg.kind = IN_MEM_WRITE;
      msg.last = 1'b1;
      msg.addr = close_addr_q;
    end else if (request_push) begin
      msg.kind = reg_q ? IN_REG_READ : IN_MEM_READ;
      msg.addr = addr_q;
      msg.byte_en = ~bus_cbe_n;
      msg.data = {31'd0, command_q == 4'b1100};
    end else begin
      msg.kind = IN_READ_RELEASE;
    end
  end

endmodule
