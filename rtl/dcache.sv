// Data cache

module dcache
  import zillah_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cpu_run,

  // pipeline, E stage request and M2 response
  input  logic mem_valid,
  input  logic mem_load,
  input  logic mem_store,
  input  logic mem_fence,
  input  logic [31:0] mem_addr,
  input  logic [1:0] mem_size,
  input  logic mem_unsigned,
  input  logic [31:0] mem_wdata,
  input  logic mem_flush,
  output logic mem_hold_load,
  output logic mem_hold_store,
  output logic [31:0] mem_rdata,
  output logic mem_replay,
  output logic mem_pending,
  output logic mem_late_valid,
  output logic [31:0] mem_late_data,
  output logic busy,

  // refill
  output logic dc_miss_valid,
  output logic [23:5] dc_miss_line,
  output logic [2:0] dc_miss_word,
  input  logic dc_miss_ready,
  input  logic refill_valid,
  input  logic refill_dcache,
  input  logic [2:0] refill_word,
  input  logic [31:0] refill_data,

  // uncached accesses
  output logic io_valid,
  output logic io_write,
  output logic [31:0] io_addr,
  output logic [31:0] io_wdata,
  output logic [3:0] io_byte_en,
  input  logic io_ready,
  input  logic io_rvalid,
  input  logic [31:0] io_rdata,

  // snoop
  input  logic snoop_valid,
  input  logic [23:5] snoop_line,
  input  logic snoop_write,
  input  logic [LINE_W-1:0] snoop_buf_line,
  output logic snoop_ready,
  output logic snoop_done,
  output logic snoop_dirty,
  input  logic snoop_release,

  // copy-back lines
  output logic cb_alloc_valid,
  input  logic cb_alloc_ready,
  input  logic [LINE_W-1:0] cb_alloc_line,
  output logic cb_queue_valid,
  output logic [23:5] cb_queue_addr,
  output logic [LINE_W-1:0] cb_queue_buf,
  input  logic cb_queue_ready,

  // processor port of the buffer banks
  output logic pb_valid,
  output logic [LINE_W-1:0] pb_line,
  output logic [2:0] pb_word,
  output logic [31:0] pb_data,
  output logic [3:0] pb_byte_en,
  output logic pb_merge,
  input  logic pb_ready,

  // memory test
  input  bist_cmd_t bist_cmd,
  output logic [2:0][63:0] bist_dout
);

  typedef enum logic [3:0] {
    MS_IDLE,
    MS_DRAIN,
    MS_TAG,
    MS_WAIT_LINE,
    MS_REQUEST,
    MS_FILL,
    MS_IO_REQUEST,
    MS_IO_WAIT,
    MS_BLOCKED,
    MS_FENCE_DRAIN,
    MS_FENCE_SCAN,
    MS_FENCE_TAG,
    MS_FENCE_TAG_WAIT,
    MS_FENCE_CAPTURE,
    MS_FENCE_LATCH,
    MS_FENCE_COPY
  } miss_state_t;

  typedef enum logic [3:0] {
    SN_IDLE,
    SN_TAG,
    SN_TAG_WAIT,
    SN_COMPARE,
    SN_WAIT,
    SN_DRAIN,
    SN_ACT,
    SN_DONE,
    SN_HOLD
  } snoop_state_t;

  miss_state_t miss_state;
  snoop_state_t snoop_state;

  // miss state that the pipeline stages read
  logic refill_take;
  logic [7:0] filled;
  logic miss_tag_write;
  logic fill_hit;
  logic miss_way;
  logic [31:2] miss_addr;

  // arrays in flops
  logic [63:0] valid0;
  logic [63:0] valid1;
  logic [63:0] dirty0;
  logic [63:0] dirty1;
  logic [63:0] lru;

  // SRAM outputs
  logic [63:0] way0_dout;
  logic [63:0] way1_dout;
  logic [63:0] tag_dout;

  // ------------------------------------------------------------------
  // M1 and M2 stage registers

  logic m1_valid;
  logic m1_load;
  logic m1_store;
  logic m1_fence;
  logic [31:0] m1_addr;
  logic [1:0] m1_size;
  logic m1_unsigned;
  logic [31:0] m1_wdata;

  logic m2_valid;
  logic m2_load;
  logic m2_store;
  logic m2_fence;
  logic m2_uncached;
  logic [31:0] m2_addr;
  logic [1:0] m2_size;
  logic m2_unsigned;
  logic [31:0] m2_wdata;
  logic [3:0] m2_bytes;
  logic [3:0] forward_bytes;
  logic [31:0] forward_data;
  logic m1_filled;
  logic m1_lost;
  logic m2_filled;
  logic m2_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      m1_valid <= mem_valid & ~mem_flush;
      m2_valid <= m1_valid & ~mem_flush;
    end
  end

  always_ff @(posedge clk) begin
    m1_filled <= filled[mem_addr[4:2]];
    m1_lost <= refill_take | miss_tag_write;
    m1_load <= mem_load;
    m1_store <= mem_store;
    m1_fence <= mem_fence;
    m1_addr <= mem_addr;
    m1_size <= mem_size;
    m1_unsigned <= mem_unsigned;
    m1_wdata <= mem_wdata;
  end

  // place store data on its byte lanes
  logic [3:0] m1_bytes;
  logic [31:0] m1_lane_data;

  always_comb begin
    case (m1_size)
      2'b00: begin
        m1_bytes = 4'b0001 << m1_addr[1:0];
        m1_lane_data = {4{m1_wdata[7:0]}};
      end
      2'b01: begin
        m1_bytes = m1_addr[1] ? 4'b1100 : 4'b0011;
        m1_lane_data = {2{m1_wdata[15:0]}};
      end
      default: begin
        m1_bytes = 4'b1111;
        m1_lane_data = m1_wdata;
      end
    endcase
  end

  // store buffer
  logic sb_valid;
  logic [23:2] sb_addr;
  logic sb_way;
  logic [31:0] sb_data;
  logic [3:0] sb_bytes;
  logic [5:0] sb_set;

  assign sb_set = sb_addr[10:5];

  // Compare a load in M1 with the store buffer and the store in M2. The
  // store buffer can write the SRAM after this load has read it, so the
  // bytes are captured here and merged in M2.
  logic m2_store_live;
  logic match_buffer;
  logic match_m2;

  assign m2_store_live = m2_valid & m2_store & ~m2_uncached & ~mem_flush;
  assign match_buffer = sb_valid & (sb_addr == m1_addr[23:2]);
  assign match_m2 = m2_store_live & (m2_addr[23:2] == m1_addr[23:2]);

  always_ff @(posedge clk) begin
    m2_filled <= m1_filled;
    m2_lost <= m1_lost;
    m2_load <= m1_load;
    m2_store <= m1_store;
    m2_fence <= m1_fence;
    m2_uncached <= (m1_addr[31:24] != 8'd0);
    m2_addr <= m1_addr;
    m2_size <= m1_size;
    m2_unsigned <= m1_unsigned;
    m2_wdata <= m1_lane_data;
    m2_bytes <= m1_bytes;
    for (int b = 0; b < 4; b++) begin
      forward_bytes[b] <= (match_m2 & m2_bytes[b]) | (match_buffer & sb_bytes[b]);
      forward_data[8*b +: 8] <= (match_m2 & m2_bytes[b]) ? m2_wdata[8*b +: 8] : sb_data[8*b +: 8];
    end
  end

  // ------------------------------------------------------------------
  // M2 tag compare, way select and load alignment

  logic [5:0] m2_set;
  logic [20:0] m2_tag;
  logic hit0;
  logic hit1;
  logic m2_hit;

  assign m2_set = m2_addr[10:5];
  assign m2_tag = m2_addr[31:11];
  assign hit0 = valid0[m2_set] & (tag_dout[20:0] == m2_tag);
  assign hit1 = valid1[m2_set] & (tag_dout[41:21] == m2_tag);
  assign m2_hit = hit0 | hit1;

  function automatic logic [31:0] align_load(input logic [31:0] word, input logic [1:0] offset, input logic [1:0] size, input logic zero_extend);
    logic [15:0] shifted;
    shifted = 16'(word >> {offset, 3'b000});
    case (size)
      2'b00: return {{24{shifted[7] & ~zero_extend}}, shifted[7:0]};
      2'b01: return {{16{shifted[15] & ~zero_extend}}, shifted[15:0]};
      default: return word;
    endcase
  endfunction

  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] merged0;
  logic [31:0] merged1;
  logic [31:0] aligned0;
  logic [31:0] aligned1;
  logic [31:0] io_data_q;
  logic [31:0] aligned_io;
  logic [1:0] load_offset;

  // halfword and word offsets are rounded down, so a misaligned load reads its aligned container
  assign load_offset = {m2_addr[1], m2_addr[0] & (m2_size == 2'b00)};
  assign word0 = m2_addr[2] ? way0_dout[63:32] : way0_dout[31:0];
  assign word1 = m2_addr[2] ? way1_dout[63:32] : way1_dout[31:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged0[8*b +: 8] = forward_bytes[b] ? forward_data[8*b +: 8] : word0[8*b +: 8];
      merged1[8*b +: 8] = forward_bytes[b] ? forward_data[8*b +: 8] : word1[8*b +: 8];
    end
  end

  assign aligned0 = align_load(merged0, load_offset, m2_size, m2_unsigned);
  assign aligned1 = align_load(merged1, load_offset, m2_size, m2_unsigned);
  assign aligned_io = align_load(io_data_q, load_offset, m2_size, m2_unsigned);

  always_comb begin
    if (m2_uncached) begin
      mem_rdata = aligned_io;
    end else if (fill_hit ? miss_way : hit1) begin
      mem_rdata = aligned1;
    end else begin
      mem_rdata = aligned0;
    end
  end

  // ------------------------------------------------------------------
  // M2 outcome

  logic io_done;
  logic access_pending;
  logic block_valid;
  logic [23:5] block_line;
  logic m2_live;
  logic m2_cached_access;
  logic m2_blocked;
  logic m2_complete;
  logic m2_miss;
  logic m2_io_start;
  logic m2_fence_start;
  logic store_enter;

  assign m2_live = m2_valid & ~mem_flush;
  assign m2_cached_access = m2_live & (m2_load | m2_store) & ~m2_uncached;

  // A load may read a word of the line being filled once that word is in the
  // SRAM. A load whose SRAM read lost to a refill or tag write replays, and
  // so does a load that misses while the cache is busy.
  logic m2_clean_hit;
  logic m2_retry;

  assign fill_hit = (miss_state == MS_FILL) & (m2_addr[23:5] == miss_addr[23:5]) & m2_filled;
  assign m2_clean_hit = m2_hit | fill_hit;

  // the access replayed after its own refill passes the snoop's stall
  assign m2_blocked = block_valid & (block_line == m2_addr[23:5]) & ~access_pending;
  assign m2_retry = m2_blocked | m2_lost | (busy & ~m2_clean_hit);
  assign m2_miss = m2_cached_access & ~m2_retry & ~m2_clean_hit;
  assign m2_complete = m2_cached_access & ~m2_retry & m2_clean_hit;
  assign m2_io_start = m2_live & (m2_load | m2_store) & m2_uncached & ~io_done;
  assign m2_fence_start = m2_live & m2_fence;
  assign store_enter = m2_complete & m2_store;

  // a load miss completes later with its critical word, every other miss replays
  assign mem_replay = (m2_cached_access & (m2_retry | (m2_miss & m2_store))) | m2_io_start;
  assign mem_pending = m2_miss & m2_load;

  // ------------------------------------------------------------------
  // store buffer, written to the SRAM in a cycle without a load in E

  logic sb_drain;
  logic sb_force;
  logic load_request;

  assign refill_take = refill_valid & refill_dcache & (miss_state == MS_FILL);
  assign load_request = mem_valid & mem_load & ~mem_flush;

  // a store in M2 may hit while the buffer is full, so hold the load in E and drain now
  assign sb_force = sb_valid & m2_valid & m2_store;
  assign sb_drain = sb_valid & ~refill_take & (sb_force | ~load_request);

  logic sb_clock;

  clock_gate u_sb_gate (
    .clk(clk),
    .enable(store_enter),
    .test_enable(test_mode),
    .gclk(sb_clock)
  );

  always_ff @(posedge sb_clock) begin
    sb_addr <= m2_addr[23:2];
    sb_way <= hit1;
    sb_data <= m2_wdata;
    sb_bytes <= m2_bytes;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= store_enter | (sb_valid & ~sb_drain);
    end
  end

  // ------------------------------------------------------------------
  // miss, uncached, fence and stall handling

  logic miss_load;
  logic [1:0] miss_size;
  logic miss_unsigned;
  logic [1:0] miss_offset;
  logic [12:0] victim_tag0;
  logic [12:0] victim_tag1;
  logic [2:0] fill_count;
  logic fill_done;
  logic refill_seen;
  logic cb_pending;
  logic [23:5] cb_line;
  logic cb_have_line;
  logic [LINE_W-1:0] cb_buffer;
  logic abandon;
  logic [6:0] fence_index;
  logic [63:0] fence_select;
  logic snoop_acting;
  logic snoop_tag_use;
  logic fence_tag_read;
  logic fence_latch;
  logic miss_commit_line;
  logic [5:0] miss_set;
  logic [5:0] fence_set;
  logic fence_way;
  logic fence_dirty;
  logic [12:0] fence_tag;

  // copy engine
  logic copy_busy;
  logic copy_start;
  logic copy_start_miss;
  logic copy_start_snoop;
  logic copy_reads_done;
  logic copy_done;
  logic [5:0] copy_set;
  logic copy_way;
  logic copy_read;
  logic [2:0] copy_read_count;

  assign miss_set = miss_addr[10:5];
  assign fence_set = fence_index[6:1];
  assign fence_way = fence_index[0];

  // The scan reads and clears its line through fence_select, a one-hot copy
  // of fence_set kept in flops beside the arrays. Decoding the index into
  // 256 array bits took 3 ns of wire and fanout at 6.667 ns.
  assign fence_dirty = fence_way ? |(fence_select & valid1 & dirty1) : |(fence_select & valid0 & dirty0);
  assign snoop_acting = (snoop_state == SN_DRAIN) | (snoop_state == SN_ACT);
  assign snoop_tag_use = (snoop_state == SN_TAG);

  // The tag write waits for a snoop that is comparing, and a dirty victim or
  // a fence line also for one that is acting. A clean victim leaves at once
  // and its new tag is written during the refill.
  logic tag_commit;
  logic tag_pending;

  assign tag_commit = (snoop_state != SN_TAG) & (snoop_state != SN_TAG_WAIT) & (snoop_state != SN_COMPARE);
  assign miss_commit_line = ~snoop_acting & tag_commit;
  assign miss_tag_write = ((miss_state == MS_TAG) & miss_commit_line & ~copy_busy) | (tag_pending & tag_commit);
  assign fence_tag_read = (miss_state == MS_FENCE_TAG) & ~snoop_tag_use;
  assign fence_latch = (miss_state == MS_FENCE_LATCH) & miss_commit_line & ~copy_busy;

  // victim of an access in M2, dirty also with a store for it in the buffer
  logic victim_way_now;
  logic victim_dirty_now;
  logic fast_miss;

  assign victim_way_now = ~valid0[m2_set] ? 1'b0 : (~valid1[m2_set] ? 1'b1 : lru[m2_set]);
  assign victim_dirty_now = (victim_way_now ? (valid1[m2_set] & dirty1[m2_set]) : (valid0[m2_set] & dirty0[m2_set]))
                          | (sb_valid & (sb_set == m2_set) & (sb_way == victim_way_now));
  assign fast_miss = (miss_state == MS_IDLE) & m2_miss & ~victim_dirty_now;

  logic victim_dirty;

  assign victim_dirty = miss_way ? (valid1[miss_set] & dirty1[miss_set]) : (valid0[miss_set] & dirty0[miss_set]);
  assign copy_start_miss = (miss_tag_write & victim_dirty) | (fence_latch & fence_dirty);
  assign fill_done = refill_take & (fill_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_state <= MS_IDLE;
      fill_count <= 3'd0;
      refill_seen <= 1'b0;
      cb_pending <= 1'b0;
      cb_have_line <= 1'b0;
      access_pending <= 1'b0;
      io_done <= 1'b0;
      abandon <= 1'b0;
      fence_index <= 7'd0;
      fence_select <= 64'd1;
      tag_pending <= 1'b0;
      filled <= 8'd0;
    end else begin
      if (fast_miss) begin
        tag_pending <= 1'b1;
      end else if (miss_tag_write) begin
        tag_pending <= 1'b0;
      end
      if (~cpu_run & (miss_state != MS_IDLE)) begin
        abandon <= 1'b1;
      end
      if (~cpu_run | m2_complete) begin
        access_pending <= 1'b0;
      end
      if (~cpu_run | (m2_live & m2_uncached & io_done)) begin
        io_done <= 1'b0;
      end
      if (cb_alloc_valid & cb_alloc_ready) begin
        cb_have_line <= 1'b1;
      end
      if (cb_queue_valid & cb_queue_ready) begin
        cb_pending <= 1'b0;
        cb_have_line <= 1'b0;
      end
      if (copy_start_miss) begin
        cb_pending <= 1'b1;
      end

      case (miss_state)
        MS_IDLE: begin
          abandon <= 1'b0;
          if (m2_fence_start) begin
            miss_state <= MS_FENCE_DRAIN;
          end else if (m2_io_start) begin
            miss_state <= MS_IO_REQUEST;
          end else if (m2_cached_access & m2_blocked) begin
            miss_state <= MS_BLOCKED;
          end else if (m2_miss) begin
            miss_state <= victim_dirty_now ? MS_DRAIN : MS_REQUEST;
          end
        end
        MS_DRAIN: begin
          if (~sb_valid) begin
            miss_state <= MS_TAG;
          end
        end
        MS_TAG: begin
          if (miss_tag_write) begin
            miss_state <= MS_WAIT_LINE;
          end
        end
        MS_WAIT_LINE: begin
          // request the refill once a dirty victim has its copy-back line and is read out
          if ((~cb_pending | (cb_have_line & copy_reads_done)) & ~(block_valid & (block_line == miss_addr[23:5]))) begin
            miss_state <= MS_REQUEST;
          end
        end
        MS_REQUEST: begin
          if (dc_miss_ready) begin
            miss_state <= MS_FILL;
            fill_count <= 3'd0;
            refill_seen <= 1'b0;
            filled <= 8'd0;
          end
        end
        MS_FILL: begin
          if (refill_take) begin
            fill_count <= fill_count + 3'd1;
            filled[refill_word] <= 1'b1;
          end
          if (fill_done) begin
            refill_seen <= 1'b1;
          end
          if ((fill_done | refill_seen) & ~cb_pending) begin
            miss_state <= MS_IDLE;
            access_pending <= ~abandon & cpu_run & ~miss_load;
          end
        end
        MS_IO_REQUEST: begin
          if (io_ready) begin
            miss_state <= MS_IO_WAIT;
          end
        end
        MS_IO_WAIT: begin
          if (io_rvalid) begin
            miss_state <= MS_IDLE;
            io_done <= ~abandon & cpu_run;
          end
        end
        MS_BLOCKED: begin
          if (~block_valid) begin
            miss_state <= MS_IDLE;
          end
        end
        MS_FENCE_DRAIN: begin
          fence_index <= 7'd0;
          fence_select <= 64'd1;
          if (~sb_valid) begin
            miss_state <= MS_FENCE_SCAN;
          end
        end
        MS_FENCE_SCAN: begin
          if (fence_dirty) begin
            miss_state <= MS_FENCE_TAG;
          end else if (fence_index == 7'd127) begin
            miss_state <= MS_IDLE;
          end else begin
            fence_index <= fence_index + 7'd1;
            if (fence_way) begin
              fence_select <= {fence_select[62:0], fence_select[63]};
            end
          end
        end
        MS_FENCE_TAG: begin
          if (fence_tag_read) begin
            miss_state <= MS_FENCE_TAG_WAIT;
          end
        end
        MS_FENCE_TAG_WAIT: begin
          miss_state <= MS_FENCE_CAPTURE;
        end
        MS_FENCE_CAPTURE: begin
          miss_state <= MS_FENCE_LATCH;
        end
        MS_FENCE_LATCH: begin
          if (fence_latch) begin
            miss_state <= fence_dirty ? MS_FENCE_COPY : MS_FENCE_SCAN;
          end
        end
        MS_FENCE_COPY: begin
          if (~cb_pending) begin
            miss_state <= MS_FENCE_SCAN;
          end
        end
        default: begin
          miss_state <= MS_IDLE;
        end
      endcase
    end
  end

  // miss and copy-back addresses
  logic [12:0] victim_tag;

  assign victim_tag = miss_way ? victim_tag1 : victim_tag0;

  logic miss_capture;
  logic miss_clock;

  assign miss_capture = (miss_state == MS_IDLE) & m2_live;

  clock_gate u_miss_gate (
    .clk(clk),
    .enable(miss_capture),
    .test_enable(test_mode),
    .gclk(miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    miss_addr <= m2_addr[31:2];
    victim_tag0 <= tag_dout[12:0];
    victim_tag1 <= tag_dout[33:21];

    miss_way <= victim_way_now;
    miss_load <= m2_load;
    miss_size <= m2_size;
    miss_unsigned <= m2_unsigned;
    miss_offset <= m2_addr[1:0];
  end

  // critical word of a load miss, straight to the pipeline's W register
  logic [1:0] late_offset;

  assign late_offset = {miss_offset[1], miss_offset[0] & (miss_size == 2'b00)};
  assign mem_late_valid = refill_take & miss_load & (refill_word == miss_addr[4:2]);
  assign mem_late_data = align_load(refill_data, late_offset, miss_size, miss_unsigned);

  always_ff @(posedge clk) begin
    // keep the tag, because a snoop may read the tag SRAM while the fence waits
    if (miss_state == MS_FENCE_CAPTURE) begin
      fence_tag <= fence_way ? tag_dout[33:21] : tag_dout[12:0];
    end
    if (miss_tag_write) begin
      cb_line <= {victim_tag, miss_set};
    end
    if (fence_latch) begin
      cb_line <= {fence_tag, fence_set};
    end
    if (cb_alloc_valid & cb_alloc_ready) begin
      cb_buffer <= cb_alloc_line;
    end
  end

  assign busy = (miss_state != MS_IDLE);
  assign dc_miss_valid = (miss_state == MS_REQUEST);
  assign dc_miss_line = miss_addr[23:5];
  assign dc_miss_word = miss_addr[4:2];
  assign cb_alloc_valid = cb_pending & ~cb_have_line;
  assign cb_queue_valid = cb_pending & cb_have_line & copy_done & ((miss_state == MS_FILL) | (miss_state == MS_FENCE_COPY));
  assign cb_queue_addr = cb_line;
  assign cb_queue_buf = cb_buffer;

  // uncached request, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_valid <= 1'b0;
    end else begin
      io_valid <= ((miss_state == MS_IDLE) & m2_io_start) | (io_valid & ~io_ready);
    end
  end

  // name the lowest enabled byte in the address, as PCI I/O cycles do
  logic [1:0] io_offset;

  always_comb begin
    if (m2_bytes[0]) begin
      io_offset = 2'd0;
    end else if (m2_bytes[1]) begin
      io_offset = 2'd1;
    end else if (m2_bytes[2]) begin
      io_offset = 2'd2;
    end else begin
      io_offset = 2'd3;
    end
  end

  logic io_clock;

  clock_gate u_io_gate (
    .clk(clk),
    .enable((miss_state == MS_IDLE) & m2_io_start),
    .test_enable(test_mode),
    .gclk(io_clock)
  );

  always_ff @(posedge io_clock) begin
    io_write <= m2_store;
    io_addr <= {m2_addr[31:2], io_offset};
    io_wdata <= m2_wdata;
    io_byte_en <= m2_bytes;
  end

  always_ff @(posedge clk) begin
    if ((miss_state == MS_IO_WAIT) & io_rvalid) begin
      io_data_q <= io_rdata;
    end
  end

  // ------------------------------------------------------------------
  // snoop

  logic [23:5] snoop_line_q;
  logic snoop_write_q;
  logic [LINE_W-1:0] snoop_buffer_q;
  logic [1:0] snoop_match;
  logic snoop_hit_way;
  logic snoop_hit;
  logic snoop_line_dirty;
  logic snoop_wait_miss;
  logic [5:0] snoop_set;

  assign snoop_set = snoop_line_q[10:5];
  assign snoop_hit_way = snoop_match[1] & valid1[snoop_set];
  assign snoop_hit = (snoop_match[0] & valid0[snoop_set]) | snoop_hit_way;
  assign snoop_line_dirty = snoop_hit_way ? dirty1[snoop_set] : dirty0[snoop_set];

  // a refill of the line in flight, its access, or its copy-back not yet queued go first
  assign snoop_wait_miss = (((miss_state == MS_REQUEST) | (miss_state == MS_FILL) | access_pending) & (miss_addr[23:5] == snoop_line_q))
                         | (cb_pending & (cb_line == snoop_line_q))
                         | (miss_state == MS_TAG) | (miss_state == MS_FENCE_LATCH);

  assign copy_start_snoop = (snoop_state == SN_ACT) & snoop_hit & snoop_line_dirty & ~copy_busy;

  logic snoop_copied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_state <= SN_IDLE;
      snoop_copied <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      case (snoop_state)
        SN_IDLE: begin
          if (snoop_valid) begin
            snoop_state <= SN_TAG;
          end
        end
        SN_TAG: begin
          snoop_state <= SN_TAG_WAIT;
        end
        SN_TAG_WAIT: begin
          snoop_state <= SN_COMPARE;
        end
        SN_COMPARE: begin
          snoop_state <= SN_WAIT;
          block_valid <= 1'b1;
        end
        SN_WAIT: begin
          if (~snoop_wait_miss) begin
            snoop_state <= SN_DRAIN;
          end
        end
        SN_DRAIN: begin
          // later stores to the line are stalled, so only the buffer can still hold one
          if (~sb_valid) begin
            snoop_state <= SN_ACT;
            snoop_copied <= 1'b0;
          end
        end
        SN_ACT: begin
          if (copy_start_snoop) begin
            snoop_copied <= 1'b1;
          end
          if (~(snoop_hit & snoop_line_dirty) | (snoop_copied & copy_done)) begin
            snoop_state <= SN_DONE;
          end
        end
        SN_DONE: begin
          snoop_state <= SN_HOLD;
        end
        SN_HOLD: begin
          if (snoop_release) begin
            snoop_state <= SN_IDLE;
            block_valid <= 1'b0;
          end
        end
        default: begin
          snoop_state <= SN_IDLE;
        end
      endcase
    end
  end

  // snoop line and tag compare
  always_ff @(posedge clk) begin
    if (snoop_state == SN_IDLE) begin
      snoop_line_q <= snoop_line;
      snoop_write_q <= snoop_write;
      snoop_buffer_q <= snoop_buf_line;
    end
    if (snoop_state == SN_COMPARE) begin
      block_line <= snoop_line_q;
      snoop_match[0] <= (tag_dout[20:0] == {8'd0, snoop_line_q[23:11]});
      snoop_match[1] <= (tag_dout[41:21] == {8'd0, snoop_line_q[23:11]});
    end else if (miss_tag_write & (miss_set == snoop_set)) begin
      snoop_match[miss_way] <= (miss_addr[23:11] == snoop_line_q[23:11]);
    end
    if (snoop_state == SN_ACT) begin
      snoop_dirty <= snoop_hit & snoop_line_dirty;
    end
  end

  assign snoop_ready = (snoop_state == SN_COMPARE);
  assign snoop_done = (snoop_state == SN_DONE);

  // ------------------------------------------------------------------
  // copy engine: four SRAM reads into the staging line, eight words to the buffer bank

  logic copy_from_snoop;
  logic [1:0] read_q1_index;
  logic [1:0] read_q2_index;
  logic read_q1;
  logic read_q2;
  logic [3:0] staged;
  logic [3:0] write_count;
  logic [63:0] staging [4];
  logic pb_buffer_known;

  assign copy_start = copy_start_miss | copy_start_snoop;
  assign copy_reads_done = (copy_read_count == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy <= 1'b0;
      copy_read_count <= 3'd0;
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      staged <= 4'd0;
      write_count <= 4'd0;
      pb_valid <= 1'b0;
      copy_from_snoop <= 1'b0;
    end else begin
      read_q1 <= copy_read;
      read_q2 <= read_q1;
      if (copy_start) begin
        copy_busy <= 1'b1;
        copy_read_count <= 3'd0;
        staged <= 4'd0;
        write_count <= 4'd0;
        copy_from_snoop <= copy_start_snoop;
      end else begin
        if (copy_read) begin
          copy_read_count <= copy_read_count + 3'd1;
        end
        if (read_q2) begin
          staged[read_q2_index] <= 1'b1;
        end
        if ((~pb_valid | pb_ready) & copy_busy & (write_count != 4'd8) & staged[write_count[2:1]] & pb_buffer_known) begin
          pb_valid <= 1'b1;
          write_count <= write_count + 4'd1;
        end else if (pb_ready) begin
          pb_valid <= 1'b0;
        end
        if (copy_done & ~copy_from_snoop & cb_queue_valid & cb_queue_ready) begin
          copy_busy <= 1'b0;
        end
        if (copy_done & copy_from_snoop) begin
          copy_busy <= 1'b0;
        end
      end
    end
  end

  assign copy_done = copy_busy & (write_count == 4'd8) & ~pb_valid;
  assign pb_buffer_known = copy_from_snoop | cb_have_line;
  assign copy_read = copy_busy & ~copy_reads_done & ~refill_take & ~sb_drain;

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_set <= copy_start_snoop ? snoop_set : (fence_latch ? fence_set : miss_set);
      copy_way <= copy_start_snoop ? snoop_hit_way : (fence_latch ? fence_way : miss_way);
    end
    read_q1_index <= copy_read_count[1:0];
    read_q2_index <= read_q1_index;
    if ((~pb_valid | pb_ready) & (write_count != 4'd8)) begin
      pb_word <= write_count[2:0];
      pb_data <= write_count[0] ? staging[write_count[2:1]][63:32] : staging[write_count[2:1]][31:0];
    end
  end

  assign pb_line = copy_from_snoop ? snoop_buffer_q : cb_buffer;
  assign pb_byte_en = 4'b1111;
  assign pb_merge = copy_from_snoop & snoop_write_q;

  for (genvar k = 0; k < 4; k++) begin : g_staging
    logic staging_clock;
    logic [63:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(read_q2 & (read_q2_index == 2'(k))),
      .test_enable(test_mode),
      .gclk(staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      value <= copy_way ? way1_dout : way0_dout;
    end

    assign staging[k] = value;
  end

  // ------------------------------------------------------------------
  // valid, dirty and replacement bits

  logic lru_update;
  logic [5:0] lru_set;
  logic lru_way;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru_update <= 1'b0;
    end else begin
      lru_update <= m2_complete & m2_hit;
    end
  end

  always_ff @(posedge clk) begin
    lru_set <= m2_set;
    lru_way <= hit1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= '0;
      valid1 <= '0;
      dirty0 <= '0;
      dirty1 <= '0;
      lru <= '0;
    end else begin
      if (sb_drain) begin
        if (sb_way) begin
          dirty1[sb_set] <= 1'b1;
        end else begin
          dirty0[sb_set] <= 1'b1;
        end
      end
      if (lru_update) begin
        lru[lru_set] <= ~lru_way;
      end
      if (fast_miss) begin
        if (victim_way_now) begin
          valid1[m2_set] <= 1'b0;
          dirty1[m2_set] <= 1'b0;
        end else begin
          valid0[m2_set] <= 1'b0;
          dirty0[m2_set] <= 1'b0;
        end
      end
      if (miss_tag_write) begin
        if (miss_way) begin
          valid1[miss_set] <= 1'b0;
          dirty1[miss_set] <= 1'b0;
        end else begin
          valid0[miss_set] <= 1'b0;
          dirty0[miss_set] <= 1'b0;
        end
      end
      if (fill_done) begin
        if (miss_way) begin
          valid1[miss_set] <= 1'b1;
        end else begin
          valid0[miss_set] <= 1'b1;
        end
        lru[miss_set] <= ~miss_way;
      end
      for (int set = 0; set < 64; set++) begin
        if (fence_latch & fence_dirty & fence_select[set]) begin
          if (fence_way) begin
            dirty1[set] <= 1'b0;
          end else begin
            dirty0[set] <= 1'b0;
          end
        end
      end
      // a PCI write invalidates the line, a dirty PCI read leaves it clean
      if ((snoop_state == SN_ACT) & snoop_hit & (~snoop_line_dirty | (snoop_copied & copy_done))) begin
        if (snoop_hit_way) begin
          dirty1[snoop_set] <= 1'b0;
          valid1[snoop_set] <= valid1[snoop_set] & ~snoop_write_q;
        end else begin
          dirty0[snoop_set] <= 1'b0;
          valid0[snoop_set] <= valid0[snoop_set] & ~snoop_write_q;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // SRAM ports
  //
  // Data: refill write, then store buffer drain, then copy-engine read, then load in E.
  // Tags: snoop read, miss tag write or fence read, else the access in E.

  logic data_write;
  logic [7:0] data_addr;
  logic [63:0] data_din;
  logic [63:0] data_mask;
  logic data_enable0;
  logic data_enable1;
  logic [7:0] sb_bit_bytes;

  assign sb_bit_bytes = sb_addr[2] ? {sb_bytes, 4'd0} : {4'd0, sb_bytes};
  assign data_write = refill_take | sb_drain;

  always_comb begin
    if (refill_take) begin
      data_addr = {miss_set, refill_word[2:1]};
      data_din = {refill_data, refill_data};
      data_mask = refill_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      data_enable0 = ~miss_way;
      data_enable1 = miss_way;
    end else if (sb_drain) begin
      data_addr = sb_addr[10:3];
      data_din = {sb_data, sb_data};
      for (int b = 0; b < 8; b++) begin
        data_mask[8*b +: 8] = {8{sb_bit_bytes[b]}};
      end
      data_enable0 = ~sb_way;
      data_enable1 = sb_way;
    end else if (copy_read) begin
      data_addr = {copy_set, copy_read_count[1:0]};
      data_din = {refill_data, refill_data};
      data_mask = '0;
      data_enable0 = ~copy_way;
      data_enable1 = copy_way;
    end else begin
      data_addr = mem_addr[10:3];
      data_din = {refill_data, refill_data};
      data_mask = '0;
      data_enable0 = load_request;
      data_enable1 = load_request;
    end
  end

  logic tag_write;
  logic tag_enable;
  logic [5:0] tag_addr;
  logic [63:0] tag_mask;
  logic [20:0] new_tag;

  assign new_tag = miss_addr[31:11];
  assign tag_write = miss_tag_write;
  assign tag_mask = miss_way ? {22'd0, {21{1'b1}}, 21'd0} : {43'd0, {21{1'b1}}};

  always_comb begin
    if (snoop_tag_use) begin
      tag_addr = snoop_set;
      tag_enable = 1'b1;
    end else if (miss_tag_write) begin
      tag_addr = miss_set;
      tag_enable = 1'b1;
    end else if (fence_tag_read) begin
      tag_addr = fence_set;
      tag_enable = 1'b1;
    end else begin
      tag_addr = mem_addr[10:5];
      tag_enable = mem_valid & ~mem_flush & (mem_load | mem_store);
    end
  end

  sram_256x64 u_way0 (
    .clk(clk),
    .test_mode(test_mode),
    .men(data_enable0),
    .wen(data_write),
    .ren(~data_write),
    .addr(data_addr),
    .din(data_din),
    .bit_mask(data_mask),
    .dout(way0_dout),
    .bist_en(bist_cmd.select[3]),
    .bist_men(bist_cmd.men),
    .bist_wen(bist_cmd.wen),
    .bist_ren(bist_cmd.ren),
    .bist_addr(bist_cmd.addr),
    .bist_din(bist_cmd.din)
  );

  sram_256x64 u_way1 (
    .clk(clk),
    .test_mode(test_mode),
    .men(data_enable1),
    .wen(data_write),
    .ren(~data_write),
    .addr(data_addr),
    .din(data_din),
    .bit_mask(data_mask),
    .dout(way1_dout),
    .bist_en(bist_cmd.select[4]),
    .bist_men(bist_cmd.men),
    .bist_wen(bist_cmd.wen),
    .bist_ren(bist_cmd.ren),
    .bist_addr(bist_cmd.addr),
    .bist_din(bist_cmd.din)
  );

  sram_64x64 u_tags (
    .clk(clk),
    .test_mode(test_mode),
    .men(tag_enable),
    .wen(tag_write),
    .ren(~tag_write),
    .addr(tag_addr),
    .din({1'b0, new_tag, new_tag, new_tag}),
    .bit_mask(tag_mask),
    .dout(tag_dout),
    .bist_en(bist_cmd.select[5]),
    .bist_men(bist_cmd.men),
    .bist_wen(bist_cmd.wen),
    .bist_ren(bist_cmd.ren),
    .bist_addr(bist_cmd.addr[5:0]),
    .bist_din(bist_cmd.din)
  );

  assign bist_dout[0] = way0_dout;
  assign bist_dout[1] = way1_dout;
  assign bist_dout[2] = tag_dout;

  // a store enters the buffer only as the previous one drains
  assert property (@(posedge clk) disable iff (!rst_n) ~store_enter | ~sb_valid | sb_drain);

  // the new tag is written before the line turns valid
  assert property (@(posedge clk) disable iff (!rst_n) ~fill_done | ~tag_pending);

  // no store or fence reaches M2 while a miss is handled
  assert property (@(posedge clk) disable iff (!rst_n) ~(m2_live & (m2_store | m2_fence)) | (miss_state == MS_IDLE));

  // the scan's one-hot select follows its set
  assert property (@(posedge clk) disable iff (!rst_n) fence_select == (64'd1 << fence_set));

  // refill words arrive only for a requested line
  assert property (@(posedge clk) disable iff (!rst_n) ~(refill_valid & refill_dcache) | (miss_state == MS_FILL));

  // ------------------------------------------------------------------
  // holds for the E stage, all from registers

  // Accesses wait in E while a miss, an uncached access, a stall or a fence
  // is in progress, so the pipeline fetches again at once after a replay.
  // Loads go on once the critical word has arrived.
  logic fill_open;

  assign fill_open = (miss_state == MS_FILL) & (filled != 8'd0);
  assign mem_hold_store = busy | snoop_tag_use | (snoop_state == SN_DRAIN);
  assign mem_hold_load = (busy & ~fill_open) | snoop_tag_use | sb_force | (snoop_state == SN_DRAIN) | (copy_busy & ~copy_reads_done);

endmodule
