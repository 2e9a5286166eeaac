// Buffer manager

module bufmgr
  import zillah_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pci_down,

  // inbound PCI messages
  input  logic in_valid,
  input  in_msg_t in_msg,
  output logic in_pop,

  // read data for the PCI target
  output logic rd_push,
  output rd_msg_t rd_msg,
  input  logic rd_ready,

  // data cache snoop port
  output logic snoop_valid,
  output logic [23:5] snoop_line,
  output logic snoop_write,
  output logic [LINE_W-1:0] snoop_buf_line,
  input  logic snoop_ready,
  input  logic snoop_done,
  input  logic snoop_dirty,
  output logic snoop_release,

  // copy-back lines
  input  logic cb_alloc_valid,
  output logic cb_alloc_ready,
  output logic [LINE_W-1:0] cb_alloc_line,
  input  logic cb_queue_valid,
  input  logic [23:5] cb_queue_addr,
  input  logic [LINE_W-1:0] cb_queue_buf,
  output logic cb_queue_ready,

  // processor port
  input  logic pb_valid,
  input  logic [LINE_W-1:0] pb_line,
  input  logic [2:0] pb_word,
  input  logic [31:0] pb_data,
  input  logic [3:0] pb_byte_en,
  input  logic pb_merge,
  output logic pb_ready,

  // line requests for the scheduler, through the crossbar
  output logic line_valid,
  output sched_req_t line_req,
  input  logic line_ready,

  // register accesses and master completions, through the crossbar
  output logic reg_valid,
  output logic reg_write,
  output logic [11:2] reg_index,
  output logic [31:0] reg_wdata,
  output logic [3:0] reg_byte_en,
  input  logic reg_ready,
  input  logic reg_rvalid,
  input  logic [31:0] reg_rdata,
  output logic done_valid,
  output logic done_last,
  output logic done_error,
  output logic [31:0] done_data,

  // SDRAM port
  input  logic sb_fetch_valid,
  input  logic [LINE_W-1:0] sb_fetch_line,
  output logic sb_fetch_ready,
  output logic sb_word_valid,
  output logic [2:0] sb_word_index,
  output logic [31:0] sb_word_data,
  output logic [3:0] sb_word_byte_en,
  input  logic sb_fill_valid,
  input  logic [LINE_W-1:0] sb_fill_line,
  input  logic [2:0] sb_fill_word,
  input  logic [31:0] sb_fill_data,
  output logic sb_fill_ready,

  // memory test
  input  bist_cmd_t bist_cmd,
  output logic [3:0][31:0] bank_bist_dout
);

  localparam int PENDING_DEPTH = 8;
  localparam int PENDING_W = 3;
  localparam int PARTIAL_SLOTS = 4;
  localparam int FILL_SLOTS = 4;
  localparam int OUT_DEPTH = 4;

  // Lines that a Memory Read Multiple stream owns at once: the line being
  // sent and those fetched ahead of it
  localparam int STREAM_LINES = 2;

  // Port p owns bank (p + turn). Fills take the fourth port, so that they never wait for a fetch.
  localparam logic [1:0] PORT_PCI = 2'd0;
  localparam logic [1:0] PORT_FETCH = 2'd1;
  localparam logic [1:0] PORT_CPU = 2'd2;
  localparam logic [1:0] PORT_FILL = 2'd3;

  typedef struct packed {
    logic [LINE_W-1:0] buf_line;
    logic [23:5] line;
    logic write;
  } pending_t;

  typedef enum logic [2:0] {
    SNOOP_IDLE,
    SNOOP_ASK,
    SNOOP_WAIT,
    SNOOP_QUEUE,
    SNOOP_SENT
  } snoop_state_t;

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_ALLOC,
    STREAM_ACTIVE
  } stream_state_t;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_REQUEST,
    REG_DATA
  } reg_state_t;

  function automatic logic [31:0] bit_mask(input logic [3:0] byte_en);
    return {{8{byte_en[3]}}, {8{byte_en[2]}}, {8{byte_en[1]}}, {8{byte_en[0]}}};
  endfunction

  logic running;
  logic [1:0] turn;
  logic [1:0] owned_pci;
  logic [1:0] owned_fetch;
  logic [1:0] owned_cpu;
  logic [1:0] owned_fill;

  // hold every ready low in reset, and turn the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      turn <= 2'd0;
    end else begin
      running <= 1'b1;
      turn <= turn + 2'd1;
    end
  end

  assign owned_pci = turn + PORT_PCI;
  assign owned_fetch = turn + PORT_FETCH;
  assign owned_cpu = turn + PORT_CPU;
  assign owned_fill = turn + PORT_FILL;

  // ---------------------------------------------------------------
  // line users and allocation

  // A line's engine user holds it from allocation, or from its reservation for
  // copy-backs, until its queue entry has drained or filled it, and its stream
  // user while the read stream has yet to send it.
  logic [BUF_LINES-1:0] engine_user;
  logic [BUF_LINES-1:0] stream_user;
  logic [BUF_LINES-1:0] free_lines;
  logic line_state_clk;

  logic alloc_event;
  logic [LINE_W-1:0] alloc_line;
  logic fetch_done_event;
  logic [LINE_W-1:0] fetch_done_line;
  logic fill_done_event;
  logic [LINE_W-1:0] fill_done_line;
  logic stream_clear_event;
  logic [LINE_W-1:0] stream_clear_line;
  logic stream_clear_drop;

  logic free_found;
  logic [LINE_W-1:0] free_search;
  logic free_valid;
  logic [LINE_W-1:0] free_line;
  logic reserve_valid;
  logic [LINE_W-1:0] reserve_line;
  logic cb_take_reserve;
  logic cb_take_pool;
  logic reserve_fill;
  logic pool_ok;
  logic alloc_posted;
  logic alloc_read;

  // posted line being assembled, and the next line of a read
  logic cur_open;
  logic cur_done;
  logic [23:5] cur_line;
  logic [LINE_W-1:0] cur_buf;
  logic [31:0] cur_mask;
  logic close_line;
  logic [23:5] stream_next;

  // Gate the line tables, which change only on these events. Every gated register
  // with a reset also gets its clock until the first cycle after reset, so that
  // a simulation that starts in reset without a falling reset edge still clears it.
  clock_gate u_line_gate (
    .clk(clk),
    .enable(alloc_event | reserve_fill | fetch_done_event | fill_done_event | stream_clear_event | ~running),
    .test_enable(test_mode),
    .gclk(line_state_clk)
  );

  always_ff @(posedge line_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_user <= '0;
      stream_user <= '0;
    end else begin
      engine_user <= (engine_user | ({BUF_LINES{alloc_event | reserve_fill}} & (BUF_LINES'(1) << alloc_line)))
                     & ~({BUF_LINES{fetch_done_event}} & (BUF_LINES'(1) << fetch_done_line))
                     & ~({BUF_LINES{fill_done_event}} & (BUF_LINES'(1) << fill_done_line))
                     & ~({BUF_LINES{stream_clear_event & stream_clear_drop}} & (BUF_LINES'(1) << stream_clear_line));
      stream_user <= (stream_user | ({BUF_LINES{alloc_read}} & (BUF_LINES'(1) << alloc_line)))
                     & ~({BUF_LINES{stream_clear_event}} & (BUF_LINES'(1) << stream_clear_line));
    end
  end

  assign free_lines = ~engine_user & ~stream_user;

  // Find the lowest free line in two levels, groups of eight and then the lowest group, to keep the search shallow.
  logic [15:0] group_free;
  logic [15:0][2:0] group_index;
  logic [3:0] group_select;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |free_lines[8*g+:8];
      group_index[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (free_lines[8*g+i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
    group_select = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g]) begin
        group_select = 4'(g);
      end
    end
  end

  assign free_found = |group_free;
  assign free_search = {group_select, group_index[group_select]};

  // The search result is a cycle old, so it is void in the cycle after any allocation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_line <= '0;
    end else begin
      free_valid <= free_found & ~alloc_event & ~reserve_fill;
      free_line <= free_search;
    end
  end

  // One line is kept for copy-backs. The data cache takes it first, and it is refilled before PCI allocates again.
  assign cb_take_reserve = running & cb_alloc_valid & reserve_valid;
  assign cb_take_pool = running & cb_alloc_valid & ~reserve_valid & free_valid;
  assign cb_alloc_ready = cb_take_reserve | cb_take_pool;
  assign cb_alloc_line = reserve_valid ? reserve_line : free_line;
  assign reserve_fill = running & ~reserve_valid & free_valid & ~cb_alloc_valid;
  assign pool_ok = running & reserve_valid & free_valid & ~cb_alloc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
      reserve_line <= '0;
    end else if (cb_take_reserve) begin
      reserve_valid <= 1'b0;
    end else if (reserve_fill) begin
      reserve_valid <= 1'b1;
      reserve_line <= free_line;
    end
  end

  assign alloc_event = cb_alloc_ready | alloc_posted | alloc_read;
  assign alloc_line = cb_alloc_ready ? cb_alloc_line : free_line;

  // ---------------------------------------------------------------
  // pending lines, waiting for their snoop and queue entry in arrival order

  pending_t pending_entry [PENDING_DEPTH];
  logic [PENDING_W-1:0] pending_head;
  logic [PENDING_W-1:0] pending_tail;
  logic [PENDING_W:0] pending_count;
  logic pending_space;
  logic pending_push;
  pending_t pending_in;
  logic pending_pop;
  logic [PENDING_DEPTH-1:0] pending_live;
  logic [PENDING_DEPTH-1:0] pending_kill;
  logic [PENDING_W:0] posted_count;

  assign pending_space = (pending_count < (PENDING_W+1)'(PENDING_DEPTH));

  for (genvar e = 0; e < PENDING_DEPTH; e++) begin : g_pending
    logic entry_write;
    logic entry_clk;

    assign entry_write = pending_push & (pending_tail == PENDING_W'(e));

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    pending_t entry;

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry <= pending_in;
      end
    end

    assign pending_entry[e] = entry;
  end

  // posted lines at their close, read lines at their allocation
  assign pending_push = close_line | alloc_read;
  assign pending_in = close_line ? {cur_buf, cur_line, 1'b1} : {free_line, stream_next, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
    end else begin
      if (pending_push) begin
        pending_tail <= pending_tail + 1'b1;
      end
      if (pending_pop) begin
        pending_head <= pending_head + 1'b1;
      end
      pending_count <= pending_count + (PENDING_W+1)'(pending_push) - (PENDING_W+1)'(pending_pop);
    end
  end

  // A read line dropped before its snoop stays in the FIFO and is skipped when it comes up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_live <= '0;
    end else begin
      pending_live <= (pending_live & ~pending_kill)
                      | ({PENDING_DEPTH{pending_push}} & (PENDING_DEPTH'(1) << pending_tail));
    end
  end

  // ---------------------------------------------------------------
  // byte masks of partial posted lines, kept until the line is fetched

  logic [PARTIAL_SLOTS-1:0] partial_valid;
  logic [LINE_W-1:0] partial_line [PARTIAL_SLOTS];
  logic [31:0] partial_mask [PARTIAL_SLOTS];
  logic partial_free_any;
  logic [1:0] partial_free_slot;
  logic partial_insert;
  logic [PARTIAL_SLOTS-1:0] partial_fetch_hit;
  logic [PARTIAL_SLOTS-1:0] partial_snoop_hit;
  logic [PARTIAL_SLOTS-1:0] partial_cpu_hit;
  logic [PARTIAL_SLOTS-1:0] partial_clear;
  logic [31:0] fetch_lookup;
  logic [31:0] cpu_lookup;

  always_comb begin
    partial_free_any = 1'b0;
    partial_free_slot = '0;
    for (int i = PARTIAL_SLOTS - 1; i >= 0; i--) begin
      if (!partial_valid[i]) begin
        partial_free_any = 1'b1;
        partial_free_slot = 2'(i);
      end
    end
  end

  // Lines without a slot were written whole.
  always_comb begin
    fetch_lookup = '1;
    cpu_lookup = '1;
    for (int i = 0; i < PARTIAL_SLOTS; i++) begin
      partial_fetch_hit[i] = partial_valid[i] & (partial_line[i] == sb_fetch_line);
      partial_cpu_hit[i] = partial_valid[i] & (partial_line[i] == pb_line);
      if (partial_fetch_hit[i]) begin
        fetch_lookup = partial_mask[i];
      end
      if (partial_cpu_hit[i]) begin
        cpu_lookup = partial_mask[i];
      end
    end
  end

  for (genvar i = 0; i < PARTIAL_SLOTS; i++) begin : g_partial
    logic slot_write;
    logic slot_clk;

    assign slot_write = partial_insert & (partial_free_slot == 2'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(slot_write),
      .test_enable(test_mode),
      .gclk(slot_clk)
    );

    logic [LINE_W-1:0] slot_line;
    logic [31:0] slot_mask;

    always_ff @(posedge slot_clk) begin
      if (slot_write) begin
        slot_line <= cur_buf;
        slot_mask <= cur_mask;
      end
    end

    assign partial_line[i] = slot_line;
    assign partial_mask[i] = slot_mask;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_valid[i] <= 1'b0;
      end else if (slot_write) begin
        partial_valid[i] <= 1'b1;
      end else if (partial_clear[i]) begin
        partial_valid[i] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // inbound head and posted line assembly

  logic head_valid;
  logic head_clk;
  in_msg_t head;
  logic head_take;
  logic [23:5] head_line;
  logic head_same_line;
  logic head_mem_write;
  logic head_reg_write;
  logic head_mem_read;
  logic head_reg_read;
  logic head_release;
  logic head_master_done;
  logic posted_clear;

  logic close_wanted;
  logic cur_full;
  logic word_take;
  logic head_empty;

  logic post_valid;
  logic [LINE_W-1:0] post_buf;
  logic [2:0] post_word;
  logic [31:0] post_data;
  logic [3:0] post_byte_en;
  logic post_fire;
  logic post_clk;

  assign in_pop = running & in_valid & ~head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (in_pop) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  // The data registers of each holding stage run on a clock gated by their load.
  clock_gate u_head_gate (
    .clk(clk),
    .enable(in_pop | ~running),
    .test_enable(test_mode),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (in_pop) begin
      head <= in_msg;
    end
  end

  assign head_line = head.addr[23:5];
  assign head_same_line = (head_line == cur_line);
  assign head_mem_write = head_valid & (head.kind == IN_MEM_WRITE);
  assign head_reg_write = head_valid & (head.kind == IN_REG_WRITE);
  assign head_mem_read = head_valid & (head.kind == IN_MEM_READ);
  assign head_reg_read = head_valid & (head.kind == IN_REG_READ);
  assign head_release = head_valid & (head.kind == IN_READ_RELEASE);
  assign head_master_done = head_valid & (head.kind == IN_MASTER_DONE);

  // Register writes and master completions wait until every earlier posted line is queued.
  assign posted_clear = ~cur_open & (posted_count == '0);

  // Close the open line after its eighth word or last, or when any other message arrives.
  assign close_wanted = cur_open & (cur_done | (head_valid & ~(head_mem_write & head_same_line)));
  assign cur_full = &cur_mask;
  assign close_line = close_wanted & pending_space & (cur_full | partial_free_any);
  assign partial_insert = close_line & ~cur_full;

  assign word_take = head_mem_write & cur_open & ~cur_done & head_same_line & (~post_valid | post_fire);

  // A phase without bytes opens no line, such as the one that ends a transaction after a STOP# alone.
  assign head_empty = head_mem_write & (head.byte_en == 4'h0);
  assign alloc_posted = head_mem_write & ~head_empty & ~cur_open & pool_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_open <= 1'b0;
      cur_done <= 1'b0;
      cur_line <= '0;
      cur_buf <= '0;
      cur_mask <= '0;
    end else if (alloc_posted) begin
      cur_open <= 1'b1;
      cur_done <= 1'b0;
      cur_line <= head_line;
      cur_buf <= free_line;
      cur_mask <= '0;
    end else if (close_line) begin
      cur_open <= 1'b0;
    end else if (word_take) begin
      cur_mask[4*head.addr[4:2]+:4] <= cur_mask[4*head.addr[4:2]+:4] | head.byte_en;
      cur_done <= head.last | (head.addr[4:2] == 3'd7);
    end
  end

  // hold the posted word until its bank comes round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
    end else if (word_take) begin
      post_valid <= 1'b1;
    end else if (post_fire) begin
      post_valid <= 1'b0;
    end
  end

  clock_gate u_post_gate (
    .clk(clk),
    .enable(word_take | ~running),
    .test_enable(test_mode),
    .gclk(post_clk)
  );

  always_ff @(posedge post_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_buf <= '0;
      post_word <= '0;
      post_data <= '0;
      post_byte_en <= '0;
    end else if (word_take) begin
      post_buf <= cur_buf;
      post_word <= head.addr[4:2];
      post_data <= head.data;
      post_byte_en <= head.byte_en;
    end
  end

  assign post_fire = post_valid & (post_word[1:0] == owned_pci);

  // ---------------------------------------------------------------
  // snoop each pending line, then queue it

  snoop_state_t snoop_state;
  logic [LINE_W-1:0] snoop_buf;
  logic [23:5] snoop_addr;
  logic snoop_posted;
  logic snoop_was_dirty;
  logic snoop_got_done;
  logic snoop_load;
  logic snoop_accepted;

  logic req_valid;
  sched_req_t req;
  logic cpu_valid;
  logic [LINE_W-1:0] cpu_buf;
  logic [FILL_SLOTS-1:0] fill_valid;
  logic [LINE_W-1:0] fill_buf;
  logic [2:0] fill_word;
  logic fill_fire;
  logic fill_free_any;
  logic [1:0] fill_free_slot;
  logic fill_alloc;

  logic [3:0] cut_found;

  assign pending_pop = (snoop_state == SNOOP_IDLE) & (pending_count != '0);
  assign snoop_got_done = snoop_done & (((snoop_state == SNOOP_ASK) & snoop_ready) | (snoop_state == SNOOP_WAIT));

  // Queue only once every word of the line has reached its bank.
  assign snoop_load = (snoop_state == SNOOP_QUEUE) & ~req_valid
                      & ~(post_valid & (post_buf == snoop_buf))
                      & ~(cpu_valid & (cpu_buf == snoop_buf))
                      & (snoop_posted | snoop_was_dirty | fill_free_any);
  assign fill_alloc = snoop_load & ~snoop_posted & ~snoop_was_dirty;
  assign snoop_accepted = (snoop_state == SNOOP_SENT) & line_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_state <= SNOOP_IDLE;
      snoop_buf <= '0;
      snoop_addr <= '0;
      snoop_posted <= 1'b0;
      snoop_was_dirty <= 1'b0;
      snoop_release <= 1'b0;
    end else begin
      snoop_release <= snoop_accepted;
      case (snoop_state)
        SNOOP_IDLE: begin
          if (pending_pop & pending_live[pending_head]) begin
            snoop_state <= SNOOP_ASK;
            snoop_buf <= pending_entry[pending_head].buf_line;
            snoop_addr <= pending_entry[pending_head].line;
            snoop_posted <= pending_entry[pending_head].write;
          end
        end
        SNOOP_ASK: begin
          if (snoop_ready) begin
            snoop_state <= snoop_done ? SNOOP_QUEUE : SNOOP_WAIT;
          end
        end
        SNOOP_WAIT: begin
          if (snoop_done) begin
            snoop_state <= SNOOP_QUEUE;
          end
        end
        SNOOP_QUEUE: begin
          if (snoop_load) begin
            snoop_state <= SNOOP_SENT;
          end
        end
        SNOOP_SENT: begin
          if (line_ready) begin
            snoop_state <= SNOOP_IDLE;
          end
        end
        default: begin
          snoop_state <= SNOOP_IDLE;
        end
      endcase
      if (snoop_got_done) begin
        snoop_was_dirty <= snoop_dirty;
      end
    end
  end

  assign snoop_valid = (snoop_state == SNOOP_ASK);
  assign snoop_line = snoop_addr;
  assign snoop_write = snoop_posted;
  assign snoop_buf_line = snoop_buf;

  // count posted lines not yet queued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_count <= '0;
    end else begin
      posted_count <= posted_count + (PENDING_W+1)'(close_line) - (PENDING_W+1)'(snoop_accepted & snoop_posted);
    end
  end

  // ---------------------------------------------------------------
  // requests for the scheduler queue, in arrival order

  assign cb_queue_ready = running & cb_queue_valid & ~req_valid & ~snoop_load
                          & ~(cpu_valid & (cpu_buf == cb_queue_buf));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req <= '0;
    end else if (snoop_load) begin
      req_valid <= 1'b1;
      req <= '0;
      req.line <= snoop_addr;
      req.write <= snoop_posted | snoop_was_dirty;
      req.buf_line <= snoop_buf;
    end else if (cb_queue_ready) begin
      req_valid <= 1'b1;
      req <= '0;
      req.line <= cb_queue_addr;
      req.write <= 1'b1;
      req.buf_line <= cb_queue_buf;
    end else if (line_ready) begin
      req_valid <= 1'b0;
    end
  end

  assign line_valid = req_valid;
  assign line_req = req;

  // ---------------------------------------------------------------
  // read stream for the PCI target

  // The stream's lines sit in four slots in line order. Slot stream_line
  // holds the line being sent, and slot stream_alloc takes the next line.
  stream_state_t stream_state;
  logic stream_more;
  logic [1:0] stream_alloc;
  logic [3:0][LINE_W-1:0] stream_buf;
  logic [3:0][23:5] stream_addr;
  logic [3:0][7:0] stream_filled;
  logic [3:0] stream_queued;
  logic [3:0] stream_own;
  logic [3:0] stream_done;
  logic [3:0][PENDING_W-1:0] stream_slot;
  logic [3:0] stream_pending;
  logic [3:0] stream_drop;
  logic [3:0] drop_now;
  logic [1:0] stream_line;
  logic [2:0] stream_word;
  logic [2:0] stream_owned;
  logic [3:0] stream_live;
  logic [3:0] stream_current;
  logic stream_finished;
  logic stream_released;
  logic stream_dropped;
  logic stream_dummy_sent;
  logic stream_stop;
  logic stream_issue;
  logic stream_step_line;
  logic stream_last;
  logic [3:0] stream_line_done;
  logic [1:0] stream_clear_index;
  logic stream_quiet;
  logic stream_alloc_done;
  logic alloc_ahead;
  logic ahead_room;
  logic cut_valid;
  logic [1:0] cut_line;
  logic [1:0] cut_distance;
  logic cut_apply;
  logic [3:0] cut_cancel;
  logic dummy_push;

  logic read_stage1;
  logic read_stage2;
  logic [1:0] read_bank1;
  logic [1:0] read_bank2;
  logic read_last1;
  logic read_last2;
  logic [2:0] in_flight;
  logic out_credit;
  logic [2:0] out_count;
  logic [1:0] out_head;
  logic [1:0] out_tail;
  rd_msg_t out_entry [OUT_DEPTH];
  logic out_write;
  rd_msg_t out_in;
  logic out_read;
  logic [31:0] bank_dout [4];

  reg_state_t reg_state;
  logic reg_read_push;

  assign in_flight = 3'(read_stage1) + 3'(read_stage2);
  assign out_credit = (out_count + in_flight) < 3'(OUT_DEPTH);

  assign stream_owned = 3'(stream_own[0]) + 3'(stream_own[1]) + 3'(stream_own[2]) + 3'(stream_own[3]);
  assign stream_live = stream_own & ~stream_done;
  assign stream_current = 4'b0001 << stream_line;

  // Allocate the first line while the read message waits at the head, so
  // that no later message passes it. Further lines of a Memory Read
  // Multiple follow one at a time as lines are sent. They give way to a
  // posted line while one is open or a write waits at the head, which keeps
  // the slow line compare of the posted side out of this decision, and
  // their room in the stream is registered. A room one cycle old is safe,
  // because no line is allocated in the cycle after an allocation. The
  // next line address is counted in a register, which keeps a line adder
  // out of the allocation decision and the pending entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_room <= 1'b0;
    end else begin
      ahead_room <= (stream_state == STREAM_ACTIVE) & stream_more & ~cut_apply
                    & (stream_owned < 3'(STREAM_LINES)) & ~stream_own[stream_alloc];
    end
  end

  assign stream_alloc_done = (stream_state == STREAM_ALLOC) & (alloc_read | pci_down);
  assign alloc_ahead = ahead_room & (stream_state == STREAM_ACTIVE) & ~stream_stop & ~cut_valid
                       & ~cur_open & ~head_mem_write;
  assign alloc_read = ((stream_state == STREAM_ALLOC) | alloc_ahead) & ~pci_down & pending_space & pool_ok;

  // A posted line queued after a line of the stream ends the stream before
  // that line, unless the stream has reached it. The match is registered
  // and the stream waits for its outcome.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_found <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        cut_found[i] <= snoop_accepted & snoop_posted & stream_own[i] & ~stream_done[i] & stream_queued[i]
                        & (stream_addr[i] == snoop_addr);
      end
    end
  end

  always_comb begin
    cut_line = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (cut_found[i]) begin
        cut_line = 2'(i);
      end
    end
  end

  assign cut_valid = |cut_found;
  assign cut_distance = cut_line - stream_line;
  assign cut_apply = cut_valid & (stream_state == STREAM_ACTIVE) & ~stream_stop & (cut_line != stream_line)
                     & stream_live[cut_line];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cut_cancel[i] = cut_apply & stream_live[i] & ((2'(i) - stream_line) >= cut_distance);
    end
  end

  assign stream_stop = stream_released | stream_dropped | stream_finished;
  assign stream_issue = (stream_state == STREAM_ACTIVE) & ~stream_stop & ~cut_valid & ~pci_down
                        & stream_live[stream_line] & stream_filled[stream_line][stream_word] & out_credit
                        & (stream_word[1:0] == owned_pci) & ~post_fire;
  assign stream_step_line = (stream_word == 3'd7);
  assign stream_last = stream_step_line & ~stream_more & ((stream_live & ~stream_current) == '0);

  // release the stream's own use of each line once it is sent or no longer wanted
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stream_line_done[i] = stream_own[i] & (stream_done[i] | ((stream_state == STREAM_ACTIVE) & stream_stop));
    end
    stream_clear_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (stream_line_done[i]) begin
        stream_clear_index = 2'(i);
      end
    end
  end

  assign stream_clear_event = |stream_line_done;
  assign stream_clear_line = stream_buf[stream_clear_index];
  assign stream_clear_drop = stream_drop[stream_clear_index];

  // A release, a cut, or PCI going down drops every line still waiting for its snoop and frees it.
  always_comb begin
    pending_kill = '0;
    for (int i = 0; i < 4; i++) begin
      drop_now[i] = stream_own[i] & stream_pending[i] & ~(pending_pop & (stream_slot[i] == pending_head))
                    & (((stream_state == STREAM_ACTIVE) & head_release) | ((stream_state != STREAM_IDLE) & pci_down)
                       | cut_cancel[i]);
      if (drop_now[i]) begin
        pending_kill[stream_slot[i]] = 1'b1;
      end
    end
  end

  // A released stream ends with a marked word after every word already read.
  assign dummy_push = (stream_state == STREAM_ACTIVE) & stream_released & ~stream_finished & ~stream_dummy_sent
                      & ~stream_dropped & ~pci_down & (in_flight == 3'd0) & (out_count < 3'(OUT_DEPTH));
  assign stream_quiet = (stream_finished | stream_dropped | stream_dummy_sent) & (stream_own == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_state <= STREAM_IDLE;
      stream_next <= '0;
      stream_more <= 1'b0;
      stream_alloc <= '0;
      stream_line <= '0;
      stream_word <= '0;
      stream_finished <= 1'b0;
      stream_released <= 1'b0;
      stream_dropped <= 1'b0;
      stream_dummy_sent <= 1'b0;
    end else begin
      case (stream_state)
        STREAM_IDLE: begin
          if (head_mem_read & ~cur_open & ~pci_down) begin
            stream_state <= STREAM_ALLOC;
            stream_next <= head_line;
            stream_more <= head.data[0];
            stream_line <= stream_alloc;
            stream_word <= head.addr[4:2];
            stream_finished <= 1'b0;
            stream_released <= 1'b0;
            stream_dropped <= 1'b0;
            stream_dummy_sent <= 1'b0;
          end
        end
        STREAM_ALLOC: begin
          if (stream_alloc_done) begin
            stream_state <= STREAM_ACTIVE;
            stream_dropped <= pci_down;
          end
        end
        STREAM_ACTIVE: begin
          if (stream_issue) begin
            stream_word <= stream_word + 3'd1;
            if (stream_step_line) begin
              stream_line <= stream_line + 2'd1;
            end
            if (stream_last) begin
              stream_finished <= 1'b1;
            end
          end
          if (head_release) begin
            stream_released <= 1'b1;
          end
          if (pci_down) begin
            stream_dropped <= 1'b1;
          end
          if (dummy_push) begin
            stream_dummy_sent <= 1'b1;
          end
          if (stream_quiet) begin
            stream_state <= STREAM_IDLE;
          end
        end
        default: begin
          stream_state <= STREAM_IDLE;
        end
      endcase

      // Stop at the last line of the memory window
      if (alloc_read) begin
        stream_alloc <= stream_alloc + 2'd1;
        stream_next <= stream_next + 19'd1;
        if (&stream_next) begin
          stream_more <= 1'b0;
        end
      end
      if (cut_apply) begin
        stream_more <= 1'b0;
      end
    end
  end

  // Track each line from allocation until the stream lets it go. A word
  // can be sent once its fill has written it to the bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_buf <= '0;
      stream_addr <= '0;
      stream_filled <= '0;
      stream_queued <= '0;
      stream_own <= '0;
      stream_done <= '0;
      stream_slot <= '0;
      stream_pending <= '0;
      stream_drop <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (alloc_read & (stream_alloc == 2'(i))) begin
          stream_buf[i] <= free_line;
          stream_addr[i] <= stream_next;
          stream_own[i] <= 1'b1;
          stream_done[i] <= 1'b0;
          stream_filled[i] <= '0;
          stream_queued[i] <= 1'b0;
          stream_slot[i] <= pending_tail;
          stream_pending[i] <= 1'b1;
          stream_drop[i] <= 1'b0;
        end else begin
          if (pending_pop & (stream_slot[i] == pending_head)) begin
            stream_pending[i] <= 1'b0;
          end
          if (drop_now[i]) begin
            stream_pending[i] <= 1'b0;
            stream_drop[i] <= 1'b1;
          end
          if ((stream_issue & stream_step_line & (stream_line == 2'(i))) | cut_cancel[i]) begin
            stream_done[i] <= 1'b1;
          end
          if (stream_clear_event & (stream_clear_index == 2'(i))) begin
            stream_own[i] <= 1'b0;
          end
          if (fill_fire & (fill_buf == stream_buf[i])) begin
            stream_filled[i][fill_word] <= 1'b1;
          end
          if (snoop_accepted & ~snoop_posted & (snoop_buf == stream_buf[i])) begin
            stream_queued[i] <= 1'b1;
            if (snoop_was_dirty) begin
              stream_filled[i] <= '1;
            end
          end
        end
      end
    end
  end

  // follow each read through the bank and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_bank1 <= '0;
      read_bank2 <= '0;
      read_last1 <= 1'b0;
      read_last2 <= 1'b0;
    end else begin
      read_stage1 <= stream_issue;
      read_bank1 <= stream_word[1:0];
      read_last1 <= stream_last;
      read_stage2 <= read_stage1 & ~pci_down;
      read_bank2 <= read_bank1;
      read_last2 <= read_last1;
    end
  end

  // ---------------------------------------------------------------
  // read data FIFO for the target

  always_comb begin
    out_write = 1'b0;
    out_in = '0;
    if (read_stage2 & ~pci_down) begin
      out_write = 1'b1;
      out_in.last = read_last2;
      out_in.data = bank_dout[read_bank2];
    end else if (dummy_push) begin
      out_write = 1'b1;
      out_in.last = 1'b1;
    end else if (reg_read_push) begin
      out_write = 1'b1;
      out_in.last = 1'b1;
      out_in.data = reg_rdata;
    end
  end

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out
    logic entry_write;
    logic entry_clk;

    assign entry_write = out_write & (out_tail == 2'(e));

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    rd_msg_t entry;

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry <= out_in;
      end
    end

    assign out_entry[e] = entry;
  end

  assign rd_push = running & (out_count != 3'd0) & ~pci_down;
  assign rd_msg = out_entry[out_head];
  assign out_read = rd_push & rd_ready;

  // Drop every word while PCI is down, since the target's side of the FIFO is being cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
    end else if (pci_down) begin
      out_head <= out_tail;
      out_count <= '0;
    end else begin
      if (out_write) begin
        out_tail <= out_tail + 2'd1;
      end
      if (out_read) begin
        out_head <= out_head + 2'd1;
      end
      out_count <= out_count + 3'(out_write) - 3'(out_read);
    end
  end

  // ---------------------------------------------------------------
  // register accesses and master completions

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_state <= REG_IDLE;
      reg_write <= 1'b0;
      reg_index <= '0;
      reg_wdata <= '0;
      reg_byte_en <= '0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if ((head_reg_write & posted_clear)
              | (head_reg_read & ~cur_open & ~pci_down & (stream_state == STREAM_IDLE)
                 & (in_flight == 3'd0) & (out_count < 3'(OUT_DEPTH)))) begin
            reg_state <= REG_REQUEST;
            reg_write <= head_reg_write;
            reg_index <= head.addr[11:2];
            reg_wdata <= head.data;
            reg_byte_en <= head.byte_en;
          end
        end
        REG_REQUEST: begin
          if (reg_ready) begin
            reg_state <= reg_write ? REG_IDLE : REG_DATA;
          end
        end
        REG_DATA: begin
          if (reg_rvalid) begin
            reg_state <= REG_IDLE;
          end
        end
        default: begin
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  assign reg_valid = (reg_state == REG_REQUEST);
  assign reg_read_push = (reg_state == REG_DATA) & reg_rvalid & ~pci_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_last <= 1'b0;
      done_error <= 1'b0;
      done_data <= '0;
    end else begin
      done_valid <= head_master_done & posted_clear & ~pci_down;
      if (head_master_done) begin
        done_last <= head.last;
        done_error <= head.error;
        done_data <= head.data;
      end
    end
  end

  // retire the head message
  always_comb begin
    head_take = 1'b0;
    if (word_take | (head_empty & ~cur_open)) begin
      head_take = 1'b1;
    end
    if ((reg_state == REG_REQUEST) & reg_ready & reg_write) begin
      head_take = 1'b1;
    end
    if ((reg_state == REG_DATA) & reg_rvalid) begin
      head_take = 1'b1;
    end
    if (head_reg_read & ~cur_open & pci_down & (reg_state == REG_IDLE)) begin
      head_take = 1'b1;
    end
    if (head_mem_read & ((stream_state == STREAM_ALLOC) ? stream_alloc_done : (~cur_open & pci_down))) begin
      head_take = 1'b1;
    end
    if (head_release) begin
      head_take = 1'b1;
    end
    if (head_master_done & (posted_clear | (~cur_open & pci_down))) begin
      head_take = 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // processor port, word writes and dirty merges

  logic [2:0] cpu_word;
  logic [31:0] cpu_data;
  logic [3:0] cpu_mask;
  logic cpu_fire;
  logic cpu_take;
  logic cpu_clk;
  logic [3:0] cpu_pci_bytes;

  assign cpu_fire = cpu_valid & (cpu_word[1:0] == owned_cpu);
  assign pb_ready = running & (~cpu_valid | cpu_fire);
  assign cpu_pci_bytes = cpu_lookup[4*pb_word+:4];

  // A merge takes only the bytes that PCI did not write.
  assign cpu_take = pb_valid & pb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpu_valid <= 1'b0;
    end else if (cpu_take) begin
      cpu_valid <= 1'b1;
    end else if (cpu_fire) begin
      cpu_valid <= 1'b0;
    end
  end

  clock_gate u_cpu_gate (
    .clk(clk),
    .enable(cpu_take | ~running),
    .test_enable(test_mode),
    .gclk(cpu_clk)
  );

  always_ff @(posedge cpu_clk or negedge rst_n) begin
    if (!rst_n) begin
      cpu_buf <= '0;
      cpu_word <= '0;
      cpu_data <= '0;
      cpu_mask <= '0;
    end else if (cpu_take) begin
      cpu_buf <= pb_line;
      cpu_word <= pb_word;
      cpu_data <= pb_data;
      cpu_mask <= pb_merge ? (pb_byte_en & ~cpu_pci_bytes) : pb_byte_en;
    end
  end

  // ---------------------------------------------------------------
  // SDRAM port, fetches of write lines and fills of read lines

  logic fetch_active;
  logic [LINE_W-1:0] fetch_buf;
  logic [2:0] fetch_step;
  logic [31:0] fetch_mask;
  logic [2:0] fetch_index;
  logic fetch_stage1;
  logic fetch_stage2;
  logic [2:0] fetch_index1;
  logic [2:0] fetch_index2;
  logic [3:0] fetch_bytes1;
  logic [3:0] fetch_bytes2;

  assign sb_fetch_ready = running & ~fetch_active;
  assign fetch_index = {fetch_step[2], owned_fetch};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_buf <= '0;
      fetch_step <= '0;
      fetch_mask <= '0;
      fetch_done_event <= 1'b0;
      fetch_done_line <= '0;
    end else begin
      fetch_done_event <= fetch_active & (fetch_step == 3'd7);
      if (sb_fetch_valid & sb_fetch_ready) begin
        fetch_active <= 1'b1;
        fetch_buf <= sb_fetch_line;
        fetch_step <= '0;
        fetch_mask <= fetch_lookup;
      end else if (fetch_active) begin
        fetch_step <= fetch_step + 3'd1;
        if (fetch_step == 3'd7) begin
          fetch_active <= 1'b0;
          fetch_done_line <= fetch_buf;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
      fetch_index1 <= '0;
      fetch_index2 <= '0;
      fetch_bytes1 <= '0;
      fetch_bytes2 <= '0;
      sb_word_valid <= 1'b0;
      sb_word_index <= '0;
      sb_word_data <= '0;
      sb_word_byte_en <= '0;
    end else begin
      fetch_stage1 <= fetch_active;
      fetch_index1 <= fetch_index;
      fetch_bytes1 <= fetch_mask[4*fetch_index+:4];
      fetch_stage2 <= fetch_stage1;
      fetch_index2 <= fetch_index1;
      fetch_bytes2 <= fetch_bytes1;
      sb_word_valid <= fetch_stage2;
      if (fetch_stage2) begin
        sb_word_index <= fetch_index2;
        sb_word_data <= bank_dout[fetch_index2[1:0]];
        sb_word_byte_en <= fetch_bytes2;
      end
    end
  end

  // A fetch retires the line's byte mask, and a dirty merge makes the line whole.
  always_comb begin
    for (int i = 0; i < PARTIAL_SLOTS; i++) begin
      partial_snoop_hit[i] = partial_valid[i] & (partial_line[i] == snoop_buf);
      partial_clear[i] = (partial_fetch_hit[i] & sb_fetch_valid & sb_fetch_ready)
                         | (partial_snoop_hit[i] & snoop_got_done & snoop_dirty & snoop_posted);
    end
  end

  logic fill_hold;
  logic [31:0] fill_data;
  logic fill_take;
  logic fill_clk;
  logic [LINE_W-1:0] fill_slot_line [FILL_SLOTS];
  logic [2:0] fill_slot_count [FILL_SLOTS];
  logic [FILL_SLOTS-1:0] fill_hit;
  logic fill_complete;

  assign fill_fire = fill_hold & (fill_word[1:0] == owned_fill);
  assign sb_fill_ready = running & (~fill_hold | fill_fire);

  assign fill_take = sb_fill_valid & sb_fill_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_hold <= 1'b0;
    end else if (fill_take) begin
      fill_hold <= 1'b1;
    end else if (fill_fire) begin
      fill_hold <= 1'b0;
    end
  end

  clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_take | ~running),
    .test_enable(test_mode),
    .gclk(fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buf <= '0;
      fill_word <= '0;
      fill_data <= '0;
    end else if (fill_take) begin
      fill_buf <= sb_fill_line;
      fill_word <= sb_fill_word;
      fill_data <= sb_fill_data;
    end
  end

  always_comb begin
    fill_free_any = 1'b0;
    fill_free_slot = '0;
    for (int i = FILL_SLOTS - 1; i >= 0; i--) begin
      if (!fill_valid[i]) begin
        fill_free_any = 1'b1;
        fill_free_slot = 2'(i);
      end
    end
    fill_complete = 1'b0;
    for (int i = 0; i < FILL_SLOTS; i++) begin
      fill_hit[i] = fill_valid[i] & (fill_slot_line[i] == fill_buf);
      if (fill_hit[i] & (fill_slot_count[i] == 3'd7)) begin
        fill_complete = 1'b1;
      end
    end
  end

  // count the eight words of each fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
      for (int i = 0; i < FILL_SLOTS; i++) begin
        fill_slot_line[i] <= '0;
        fill_slot_count[i] <= '0;
      end
      fill_done_event <= 1'b0;
      fill_done_line <= '0;
    end else begin
      fill_done_event <= fill_fire & fill_complete;
      if (fill_fire) begin
        fill_done_line <= fill_buf;
      end
      for (int i = 0; i < FILL_SLOTS; i++) begin
        if (fill_alloc & (fill_free_slot == 2'(i))) begin
          fill_valid[i] <= 1'b1;
          fill_slot_line[i] <= snoop_buf;
          fill_slot_count[i] <= '0;
        end else if (fill_fire & fill_hit[i]) begin
          fill_slot_count[i] <= fill_slot_count[i] + 3'd1;
          if (fill_slot_count[i] == 3'd7) begin
            fill_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // buffer banks

  logic [3:0] port_men;
  logic [3:0] port_wen;
  logic [3:0][7:0] port_addr;
  logic [3:0][31:0] port_din;
  logic [3:0][31:0] port_mask;

  // requests of each port for the bank it owns this cycle
  always_comb begin
    port_men[PORT_PCI] = post_fire | stream_issue;
    port_wen[PORT_PCI] = post_fire;
    port_addr[PORT_PCI] = post_fire ? {post_buf, post_word[2]} : {stream_buf[stream_line], stream_word[2]};
    port_din[PORT_PCI] = post_data;
    port_mask[PORT_PCI] = bit_mask(post_byte_en);

    port_men[PORT_FETCH] = fetch_active;
    port_wen[PORT_FETCH] = 1'b0;
    port_addr[PORT_FETCH] = {fetch_buf, fetch_step[2]};
    port_din[PORT_FETCH] = '0;
    port_mask[PORT_FETCH] = '0;

    port_men[PORT_CPU] = cpu_fire & (cpu_mask != 4'h0);
    port_wen[PORT_CPU] = 1'b1;
    port_addr[PORT_CPU] = {cpu_buf, cpu_word[2]};
    port_din[PORT_CPU] = cpu_data;
    port_mask[PORT_CPU] = bit_mask(cpu_mask);

    port_men[PORT_FILL] = fill_fire;
    port_wen[PORT_FILL] = 1'b1;
    port_addr[PORT_FILL] = {fill_buf, fill_word[2]};
    port_din[PORT_FILL] = fill_data;
    port_mask[PORT_FILL] = '1;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] owner;

    assign owner = 2'(b) - turn;

    sram_256x32 u_bank (
      .clk(clk),
      .test_mode(test_mode),
      .men(port_men[owner]),
      .wen(port_wen[owner]),
      .ren(~port_wen[owner]),
      .addr(port_addr[owner]),
      .din(port_din[owner]),
      .bit_mask(port_mask[owner]),
      .dout(bank_dout[b]),
      .bist_en(bist_cmd.select[6+b]),
      .bist_men(bist_cmd.men),
      .bist_wen(bist_cmd.wen),
      .bist_ren(bist_cmd.ren),
      .bist_addr(bist_cmd.addr),
      .bist_din(bist_cmd.din[31:0])
    );

    assign bank_bist_dout[b] = bank_dout[b];
  end

  // ---------------------------------------------------------------
  // checks

  assert property (@(posedge clk) disable iff (!rst_n)
    (alloc_event & ~cb_take_reserve) |-> free_lines[alloc_line]);
  assert property (@(posedge clk) disable iff (!rst_n)
    reserve_fill |-> ~alloc_event);
  assert property (@(posedge clk) disable iff (!rst_n)
    reserve_valid |-> engine_user[reserve_line]);
  assert property (@(posedge clk) disable iff (!rst_n)
    (pb_valid & pb_ready) |-> engine_user[pb_line]);
  assert property (@(posedge clk) disable iff (!rst_n)
    (sb_fetch_valid & sb_fetch_ready) |-> engine_user[sb_fetch_line]);
  assert property (@(posedge clk) disable iff (!rst_n)
    fill_fire |-> (fill_hit != '0));
  assert property (@(posedge clk) disable iff (!rst_n)
    out_write |-> (out_count < 3'(OUT_DEPTH)) | out_read);
  assert property (@(posedge clk) disable iff (!rst_n)
    (snoop_state == SNOOP_SENT) |-> req_valid);

endmodule
