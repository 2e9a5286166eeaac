// Zillah-HBMC core

module zillah_core
  import zillah_pkg::*;
(
  // system pads
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,

  // PCI pads
  input  logic pci_clk,
  input  logic pci_rst_n,
  input  logic [31:0] pci_ad_in,
  output logic [31:0] pci_ad_out,
  output logic [31:0] pci_ad_oe,
  input  logic [3:0] pci_cbe_n_in,
  output logic [3:0] pci_cbe_n_out,
  output logic pci_cbe_n_oe,
  input  logic pci_par_in,
  output logic pci_par_out,
  output logic pci_par_oe,
  input  logic pci_frame_n_in,
  output logic pci_frame_n_out,
  output logic pci_frame_n_oe,
  input  logic pci_irdy_n_in,
  output logic pci_irdy_n_out,
  output logic pci_irdy_n_oe,
  input  logic pci_trdy_n_in,
  output logic pci_trdy_n_out,
  output logic pci_trdy_n_oe,
  input  logic pci_devsel_n_in,
  output logic pci_devsel_n_out,
  output logic pci_devsel_n_oe,
  input  logic pci_stop_n_in,
  output logic pci_stop_n_out,
  output logic pci_stop_n_oe,
  input  logic pci_perr_n_in,
  output logic pci_perr_n_out,
  output logic pci_perr_n_oe,
  input  logic [1:0] pci_req_n,
  output logic [1:0] pci_gnt_n,

  // SDRAM pads
  output logic sd_clk,
  output logic sd_ras_n,
  output logic sd_cas_n,
  output logic sd_we_n,
  output logic [1:0] sd_ba,
  output logic [11:0] sd_a,
  output logic [1:0] sd_dqm,
  input  logic [15:0] sd_dq_in,
  output logic [15:0] sd_dq_out,
  output logic [15:0] sd_dq_oe
);

  // resets and crossing status
  logic core_rst_n;
  logic pci_logic_rst_n;
  logic pci_pad_rst_n;
  logic core_fifo_clear;
  logic pci_fifo_clear;
  logic core_down;
  logic pci_down;

  // scan and memory test through the PCI pads
  (* keep *) logic scan_en;
  (* keep *) logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic bist_pin_start;
  logic bist_done;
  logic bist_fail;
  logic bist_reg_start;
  bist_cmd_t bist_cmd;
  logic [2:0][63:0] ic_bist_dout;
  logic [2:0][63:0] dc_bist_dout;
  logic [3:0][31:0] bank_bist_dout;

  // PCI domain side of the crossing
  logic pci_in_push;
  in_msg_t pci_in_msg;
  logic [4:0] pci_in_free;
  logic pci_rd_valid;
  rd_msg_t pci_rd_msg;
  logic pci_rd_pop;
  logic pci_pm_valid;
  pm_msg_t pci_pm_msg;
  logic pci_pm_pop;
  logic pci_evt_parity;
  logic pci_evt_discard;

  // core side of the crossing
  logic in_valid;
  in_msg_t in_msg;
  logic in_pop;
  logic rd_push;
  rd_msg_t rd_msg;
  logic rd_ready;
  logic pm_push;
  pm_msg_t pm_msg;
  logic pm_ready;
  logic evt_parity;
  logic evt_discard;

  // processor and configuration
  logic cpu_run;
  logic cpu_halted;
  sd_timing_t sd_timing;

  // cache misses to the crossbar
  logic ic_miss_valid;
  logic [23:5] ic_miss_line;
  logic [2:0] ic_miss_word;
  logic ic_miss_ready;
  logic dc_miss_valid;
  logic [23:5] dc_miss_line;
  logic [2:0] dc_miss_word;
  logic dc_miss_ready;

  // refill words from the SDRAM capture registers
  logic refill_valid;
  logic refill_dcache;
  logic [2:0] refill_word;
  logic [31:0] refill_data;

  // uncached processor accesses
  logic io_valid;
  logic io_write;
  logic [31:0] io_addr;
  logic [31:0] io_wdata;
  logic [3:0] io_byte_en;
  logic io_ready;
  logic io_rvalid;
  logic [31:0] io_rdata;
  logic io_error;

  // data cache snoop port
  logic snoop_valid;
  logic [23:5] snoop_line;
  logic snoop_write;
  logic [LINE_W-1:0] snoop_buf_line;
  logic snoop_ready;
  logic snoop_done;
  logic snoop_dirty;
  logic snoop_release;

  // data cache copy-back lines
  logic cb_alloc_valid;
  logic cb_alloc_ready;
  logic [LINE_W-1:0] cb_alloc_line;
  logic cb_queue_valid;
  logic [23:5] cb_queue_addr;
  logic [LINE_W-1:0] cb_queue_buf;
  logic cb_queue_ready;

  // processor port of the buffer banks
  logic pb_valid;
  logic [LINE_W-1:0] pb_line;
  logic [2:0] pb_word;
  logic [31:0] pb_data;
  logic [3:0] pb_byte_en;
  logic pb_merge;
  logic pb_ready;

  // scheduler queue
  logic sq_valid;
  sched_req_t sq_req;
  logic sq_ready;

  // SDRAM port of the buffer banks
  logic sb_fetch_valid;
  logic [LINE_W-1:0] sb_fetch_line;
  logic sb_fetch_ready;
  logic sb_word_valid;
  logic [2:0] sb_word_index;
  logic [31:0] sb_word_data;
  logic [3:0] sb_word_byte_en;
  logic sb_fill_valid;
  logic [LINE_W-1:0] sb_fill_line;
  logic [2:0] sb_fill_word;
  logic [31:0] sb_fill_data;
  logic sb_fill_ready;

  // Clocks, resets and the PCI crossing
  logic pci_stopping;
  logic core_stopping;
  logic pci_pushing;
  logic core_inbound_empty;

  clock_reset u_clock_reset (
    .core_clk(core_clk),
    .pci_clk(pci_clk),
    .rst_n(rst_n),
    .pci_rst_n(pci_rst_n),
    .test_mode(test_mode),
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
    .pci_rd_pop(pci_rd_pop),
    .pci_pm_valid(pci_pm_valid),
    .pci_pm_msg(pci_pm_msg),
    .pci_pm_pop(pci_pm_pop),
    .pci_evt_parity(pci_evt_parity),
    .pci_evt_discard(pci_evt_discard),
    .in_valid(in_valid),
    .in_msg(in_msg),
    .in_pop(in_pop),
    .rd_push(rd_push),
    .rd_msg(rd_msg),
    .rd_ready(rd_ready),
    .pm_push(pm_push),
    .pm_msg(pm_msg),
    .pm_ready(pm_ready),
    .evt_parity(evt_parity),
    .evt_discard(evt_discard)
  );

  mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .reg_start(bist_reg_start),
    .pin_start(bist_pin_start),
    .bist_cmd(bist_cmd),
    .ic_dout(ic_bist_dout),
    .dc_dout(dc_bist_dout),
    .bank_dout(bank_bist_dout),
    .done(bist_done),
    .fail(bist_fail)
  );

  // Tie the scan outputs with cells of their own, which scan insertion
  // replaces by the chains' last registers. A constant wire would be folded
  // into the pad multiplexers by synthesis.
  for (genvar chain = 0; chain < 8; chain++) begin : gen_scan_tie
    (* keep *) sg13g2_tielo u_tie (
      .L_LO(scan_out[chain])
    );
  end

  // Processor and caches
  logic fetch_valid;
  logic [31:2] fetch_pc;
  logic [31:0] fetch_instr;
  logic fetch_hit;
  logic fetch_miss;
  logic [31:2] fetch_miss_pc;
  logic fetch_invalidate;
  logic icache_busy;
  logic mem_valid;
  logic mem_load;
  logic mem_store;
  logic mem_fence;
  logic [31:0] mem_addr;
  logic [1:0] mem_size;
  logic mem_unsigned;
  logic [31:0] mem_wdata;
  logic mem_flush;
  logic mem_hold_load;
  logic mem_hold_store;
  logic [31:0] mem_rdata;
  logic mem_replay;
  logic mem_pending;
  logic mem_late_valid;
  logic [31:0] mem_late_data;
  logic dcache_busy;

  cpu_pipeline u_cpu (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cpu_run(cpu_run),
    .cpu_halted(cpu_halted),
    .fetch_valid(fetch_valid),
    .fetch_pc(fetch_pc),
    .fetch_instr(fetch_instr),
    .fetch_hit(fetch_hit),
    .fetch_miss(fetch_miss),
    .fetch_miss_pc(fetch_miss_pc),
    .fetch_invalidate(fetch_invalidate),
    .icache_busy(icache_busy),
    .mem_valid(mem_valid),
    .mem_load(mem_load),
    .mem_store(mem_store),
    .mem_fence(mem_fence),
    .mem_addr(mem_addr),
    .mem_size(mem_size),
    .mem_unsigned(mem_unsigned),
    .mem_wdata(mem_wdata),
    .mem_flush(mem_flush),
    .mem_hold_load(mem_hold_load),
    .mem_hold_store(mem_hold_store),
    .mem_rdata(mem_rdata),
    .mem_replay(mem_replay),
    .mem_pending(mem_pending),
    .mem_late_valid(mem_late_valid),
    .mem_late_data(mem_late_data),
    .dcache_busy(dcache_busy)
  );

  icache u_icache (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .fetch_valid(fetch_valid),
    .fetch_pc(fetch_pc),
    .fetch_instr(fetch_instr),
    .fetch_hit(fetch_hit),
    .fetch_miss(fetch_miss),
    .fetch_miss_pc(fetch_miss_pc),
    .fetch_invalidate(fetch_invalidate),
    .busy(icache_busy),
    .ic_miss_valid(ic_miss_valid),
    .ic_miss_line(ic_miss_line),
    .ic_miss_word(ic_miss_word),
    .ic_miss_ready(ic_miss_ready),
    .refill_valid(refill_valid),
    .refill_dcache(refill_dcache),
    .refill_word(refill_word),
    .refill_data(refill_data),
    .bist_cmd(bist_cmd),
    .bist_dout(ic_bist_dout)
  );

  dcache u_dcache (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cpu_run(cpu_run),
    .mem_valid(mem_valid),
    .mem_load(mem_load),
    .mem_store(mem_store),
    .mem_fence(mem_fence),
    .mem_addr(mem_addr),
    .mem_size(mem_size),
    .mem_unsigned(mem_unsigned),
    .mem_wdata(mem_wdata),
    .mem_flush(mem_flush),
    .mem_hold_load(mem_hold_load),
    .mem_hold_store(mem_hold_store),
    .mem_rdata(mem_rdata),
    .mem_replay(mem_replay),
    .mem_pending(mem_pending),
    .mem_late_valid(mem_late_valid),
    .mem_late_data(mem_late_data),
    .busy(dcache_busy),
    .dc_miss_valid(dc_miss_valid),
    .dc_miss_line(dc_miss_line),
    .dc_miss_word(dc_miss_word),
    .dc_miss_ready(dc_miss_ready),
    .refill_valid(refill_valid),
    .refill_dcache(refill_dcache),
    .refill_word(refill_word),
    .refill_data(refill_data),
    .io_valid(io_valid),
    .io_write(io_write),
    .io_addr(io_addr),
    .io_wdata(io_wdata),
    .io_byte_en(io_byte_en),
    .io_ready(io_ready),
    .io_rvalid(io_rvalid),
    .io_rdata(io_rdata),
    .snoop_valid(snoop_valid),
    .snoop_line(snoop_line),
    .snoop_write(snoop_write),
    .snoop_buf_line(snoop_buf_line),
    .snoop_ready(snoop_ready),
    .snoop_done(snoop_done),
    .snoop_dirty(snoop_dirty),
    .snoop_release(snoop_release),
    .cb_alloc_valid(cb_alloc_valid),
    .cb_alloc_ready(cb_alloc_ready),
    .cb_alloc_line(cb_alloc_line),
    .cb_queue_valid(cb_queue_valid),
    .cb_queue_addr(cb_queue_addr),
    .cb_queue_buf(cb_queue_buf),
    .cb_queue_ready(cb_queue_ready),
    .pb_valid(pb_valid),
    .pb_line(pb_line),
    .pb_word(pb_word),
    .pb_data(pb_data),
    .pb_byte_en(pb_byte_en),
    .pb_merge(pb_merge),
    .pb_ready(pb_ready),
    .bist_cmd(bist_cmd),
    .bist_dout(dc_bist_dout)
  );

  // Crossbar, configuration and buffer manager

  // buffer line requests for the crossbar
  logic bm_line_valid;
  sched_req_t bm_line_req;
  logic bm_line_ready;

  // PCI register accesses and master completions
  logic bm_reg_valid;
  logic bm_reg_write;
  logic [11:2] bm_reg_index;
  logic [31:0] bm_reg_wdata;
  logic [3:0] bm_reg_byte_en;
  logic bm_reg_ready;
  logic bm_reg_rvalid;
  logic [31:0] bm_reg_rdata;
  logic bm_done_valid;
  logic bm_done_last;
  logic bm_done_error;
  logic [31:0] bm_done_data;

  // register bus
  logic [11:2] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic [3:0] ahb_hwstrb;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic cfg_master_abort;
  logic [31:0] cfg_pci_address;

  xbar u_xbar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .ic_miss_valid(ic_miss_valid),
    .ic_miss_line(ic_miss_line),
    .ic_miss_word(ic_miss_word),
    .ic_miss_ready(ic_miss_ready),
    .dc_miss_valid(dc_miss_valid),
    .dc_miss_line(dc_miss_line),
    .dc_miss_word(dc_miss_word),
    .dc_miss_ready(dc_miss_ready),
    .line_valid(bm_line_valid),
    .line_req(bm_line_req),
    .line_ready(bm_line_ready),
    .sq_valid(sq_valid),
    .sq_req(sq_req),
    .sq_ready(sq_ready),
    .io_valid(io_valid),
    .io_write(io_write),
    .io_addr(io_addr),
    .io_wdata(io_wdata),
    .io_byte_en(io_byte_en),
    .io_ready(io_ready),
    .io_rvalid(io_rvalid),
    .io_rdata(io_rdata),
    .io_error(io_error),
    .pm_push(pm_push),
    .pm_msg(pm_msg),
    .pm_ready(pm_ready),
    .pci_down(pci_down),
    .done_valid(bm_done_valid),
    .done_last(bm_done_last),
    .done_error(bm_done_error),
    .done_data(bm_done_data),
    .reg_valid(bm_reg_valid),
    .reg_write(bm_reg_write),
    .reg_index(bm_reg_index),
    .reg_wdata(bm_reg_wdata),
    .reg_byte_en(bm_reg_byte_en),
    .reg_ready(bm_reg_ready),
    .reg_rvalid(bm_reg_rvalid),
    .reg_rdata(bm_reg_rdata),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hwdata(ahb_hwdata),
    .hwstrb(ahb_hwstrb),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .cfg_addr(cfg_pci_address),
    .master_abort(cfg_master_abort)
  );

  cfg_regs u_cfg_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .hsel(1'b1),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hwdata(ahb_hwdata),
    .hwstrb(ahb_hwstrb),
    .hready(ahb_hready),
    .hreadyout(ahb_hready),
    .hrdata(ahb_hrdata),
    .cpu_run(cpu_run),
    .cpu_halted(cpu_halted),
    .bist_reg_start(bist_reg_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .evt_parity(evt_parity),
    .evt_discard(evt_discard),
    .master_abort(cfg_master_abort),
    .sd_timing(sd_timing),
    .cfg_addr(cfg_pci_address)
  );

  bufmgr u_bufmgr (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .pci_down(pci_down),
    .in_valid(in_valid),
    .in_msg(in_msg),
    .in_pop(in_pop),
    .rd_push(rd_push),
    .rd_msg(rd_msg),
    .rd_ready(rd_ready),
    .snoop_valid(snoop_valid),
    .snoop_line(snoop_line),
    .snoop_write(snoop_write),
    .snoop_buf_line(snoop_buf_line),
    .snoop_ready(snoop_ready),
    .snoop_done(snoop_done),
    .snoop_dirty(snoop_dirty),
    .snoop_release(snoop_release),
    .cb_alloc_valid(cb_alloc_valid),
    .cb_alloc_ready(cb_alloc_ready),
    .cb_alloc_line(cb_alloc_line),
    .cb_queue_valid(cb_queue_valid),
    .cb_queue_addr(cb_queue_addr),
    .cb_queue_buf(cb_queue_buf),
    .cb_queue_ready(cb_queue_ready),
    .pb_valid(pb_valid),
    .pb_line(pb_line),
    .pb_word(pb_word),
    .pb_data(pb_data),
    .pb_byte_en(pb_byte_en),
    .pb_merge(pb_merge),
    .pb_ready(pb_ready),
    .line_valid(bm_line_valid),
    .line_req(bm_line_req),
    .line_ready(bm_line_ready),
    .reg_valid(bm_reg_valid),
    .reg_write(bm_reg_write),
    .reg_index(bm_reg_index),
    .reg_wdata(bm_reg_wdata),
    .reg_byte_en(bm_reg_byte_en),
    .reg_ready(bm_reg_ready),
    .reg_rvalid(bm_reg_rvalid),
    .reg_rdata(bm_reg_rdata),
    .done_valid(bm_done_valid),
    .done_last(bm_done_last),
    .done_error(bm_done_error),
    .done_data(bm_done_data),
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
    .bist_cmd(bist_cmd),
    .bank_bist_dout(bank_bist_dout)
  );

  // SDRAM scheduler and pads
  logic sdram_phase;
  logic sdram_cmd_ras_n;
  logic sdram_cmd_cas_n;
  logic sdram_cmd_we_n;
  logic [1:0] sdram_cmd_ba;
  logic [11:0] sdram_cmd_a;
  logic sdram_cmd_to_cache;
  logic sdram_cmd_dcache;
  logic [LINE_W-1:0] sdram_cmd_buf_line;
  logic [2:0] sdram_cmd_word;
  logic sdram_stage_valid;
  logic [LINE_W-1:0] sdram_stage_line;
  logic sdram_stage_ready;
  logic sdram_wr_low_ready;
  logic sdram_wr_high_ready;

  sdram_sched u_sdram_sched (
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sq_valid(sq_valid),
    .sq_req(sq_req),
    .sq_ready(sq_ready),
    .sd_timing(sd_timing),
    .sdram_phase(sdram_phase),
    .stop(core_stopping),
    .cmd_ras_n(sdram_cmd_ras_n),
    .cmd_cas_n(sdram_cmd_cas_n),
    .cmd_we_n(sdram_cmd_we_n),
    .cmd_ba(sdram_cmd_ba),
    .cmd_a(sdram_cmd_a),
    .cmd_to_cache(sdram_cmd_to_cache),
    .cmd_dcache(sdram_cmd_dcache),
    .cmd_buf_line(sdram_cmd_buf_line),
    .cmd_word(sdram_cmd_word),
    .stage_valid(sdram_stage_valid),
    .stage_line(sdram_stage_line),
    .stage_ready(sdram_stage_ready),
    .wr_low_ready(sdram_wr_low_ready),
    .wr_high_ready(sdram_wr_high_ready)
  );

  sdram_io u_sdram_io (
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sdram_phase(sdram_phase),
    .cmd_ras_n(sdram_cmd_ras_n),
    .cmd_cas_n(sdram_cmd_cas_n),
    .cmd_we_n(sdram_cmd_we_n),
    .cmd_ba(sdram_cmd_ba),
    .cmd_a(sdram_cmd_a),
    .cmd_to_cache(sdram_cmd_to_cache),
    .cmd_dcache(sdram_cmd_dcache),
    .cmd_buf_line(sdram_cmd_buf_line),
    .cmd_word(sdram_cmd_word),
    .stage_valid(sdram_stage_valid),
    .stage_line(sdram_stage_line),
    .stage_ready(sdram_stage_ready),
    .wr_low_ready(sdram_wr_low_ready),
    .wr_high_ready(sdram_wr_high_ready),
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

  // PCI units
  logic [31:0] pci_bus_ad;
  logic [3:0] pci_bus_cbe_n;
  logic pci_bus_frame_n;
  logic pci_bus_irdy_n;
  logic pci_bus_trdy_n;
  logic pci_bus_devsel_n;
  logic pci_bus_stop_n;
  logic [1:0] pci_bus_req_n;
  logic pci_bus_address;
  logic pci_address_parity_error;
  logic pci_data_parity_error;
  logic pci_target_ad_load;
  logic [31:0] pci_target_ad;
  logic pci_target_ad_drive;
  logic pci_target_trdy_n;
  logic pci_target_devsel_n;
  logic pci_target_stop_n;
  logic pci_target_drive;
  logic pci_target_check;
  logic pci_target_push;
  in_msg_t pci_target_msg;
  logic pci_target_parity;
  logic pci_master_ad_load;
  logic [31:0] pci_master_ad;
  logic pci_master_ad_drive;
  logic [3:0] pci_master_cbe_n;
  logic pci_master_cbe_drive;
  logic pci_master_frame_n;
  logic pci_master_frame_drive;
  logic pci_master_irdy_n;
  logic pci_master_irdy_drive;
  logic pci_master_check;
  logic pci_master_push;
  in_msg_t pci_master_msg;
  logic pci_master_pending;
  logic pci_master_own_address;
  logic pci_master_perr_window;
  logic pci_target_perr;
  logic pci_bridge_req;
  logic pci_bridge_gnt;
  logic [1:0] pci_gnt_n_next;
  logic [1:0] pci_gnt_n_now;
  logic pci_data_check;

  // Share the inbound port, the master first
  assign pci_in_push = pci_master_push || pci_target_push;
  assign pci_in_msg = pci_master_push ? pci_master_msg : pci_target_msg;

  // Parity checks and events of both units
  assign pci_data_check = pci_target_check || pci_master_check;
  assign pci_target_perr = pci_master_perr_window && pci_pad_rst_n && !pci_perr_n_in;
  assign pci_evt_parity = pci_target_parity || pci_data_parity_error || pci_target_perr;

  pci_io u_pci_io (
    .clk(pci_clk),
    .rst_n(pci_logic_rst_n),
    .pad_rst_n(pci_pad_rst_n),
    .test_mode(test_mode),
    .pci_ad_in(pci_ad_in),
    .pci_ad_out(pci_ad_out),
    .pci_ad_oe(pci_ad_oe),
    .pci_cbe_n_in(pci_cbe_n_in),
    .pci_cbe_n_out(pci_cbe_n_out),
    .pci_cbe_n_oe(pci_cbe_n_oe),
    .pci_par_in(pci_par_in),
    .pci_par_out(pci_par_out),
    .pci_par_oe(pci_par_oe),
    .pci_frame_n_in(pci_frame_n_in),
    .pci_frame_n_out(pci_frame_n_out),
    .pci_frame_n_oe(pci_frame_n_oe),
    .pci_irdy_n_in(pci_irdy_n_in),
    .pci_irdy_n_out(pci_irdy_n_out),
    .pci_irdy_n_oe(pci_irdy_n_oe),
    .pci_trdy_n_in(pci_trdy_n_in),
    .pci_trdy_n_out(pci_trdy_n_out),
    .pci_trdy_n_oe(pci_trdy_n_oe),
    .pci_devsel_n_in(pci_devsel_n_in),
    .pci_devsel_n_out(pci_devsel_n_out),
    .pci_devsel_n_oe(pci_devsel_n_oe),
    .pci_stop_n_in(pci_stop_n_in),
    .pci_stop_n_out(pci_stop_n_out),
    .pci_stop_n_oe(pci_stop_n_oe),
    .pci_perr_n_out(pci_perr_n_out),
    .pci_perr_n_oe(pci_perr_n_oe),
    .pci_req_n(pci_req_n),
    .pci_gnt_n(pci_gnt_n),
    .bus_ad(pci_bus_ad),
    .bus_cbe_n(pci_bus_cbe_n),
    .bus_frame_n(pci_bus_frame_n),
    .bus_irdy_n(pci_bus_irdy_n),
    .bus_trdy_n(pci_bus_trdy_n),
    .bus_devsel_n(pci_bus_devsel_n),
    .bus_stop_n(pci_bus_stop_n),
    .bus_req_n(pci_bus_req_n),
    .bus_address(pci_bus_address),
    .parity_error(pci_address_parity_error),
    .data_parity_error(pci_data_parity_error),
    .target_ad_load(pci_target_ad_load),
    .target_ad(pci_target_ad),
    .target_ad_drive(pci_target_ad_drive),
    .target_trdy_n(pci_target_trdy_n),
    .target_devsel_n(pci_target_devsel_n),
    .target_stop_n(pci_target_stop_n),
    .target_drive(pci_target_drive),
    .master_ad_load(pci_master_ad_load),
    .master_ad(pci_master_ad),
    .master_ad_drive(pci_master_ad_drive),
    .master_cbe_n(pci_master_cbe_n),
    .master_cbe_drive(pci_master_cbe_drive),
    .master_frame_n(pci_master_frame_n),
    .master_frame_drive(pci_master_frame_drive),
    .master_irdy_n(pci_master_irdy_n),
    .master_irdy_drive(pci_master_irdy_drive),
    .data_check(pci_data_check),
    .gnt_n_next(pci_gnt_n_next),
    .gnt_n_now(pci_gnt_n_now),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .scan_out(scan_out),
    .bist_pin_start(bist_pin_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  pci_target u_pci_target (
    .clk(pci_clk),
    .rst_n(pci_logic_rst_n),
    .test_mode(test_mode),
    .core_down(core_down),
    .bus_ad(pci_bus_ad),
    .bus_cbe_n(pci_bus_cbe_n),
    .bus_frame_n(pci_bus_frame_n),
    .bus_irdy_n(pci_bus_irdy_n),
    .bus_trdy_n(pci_bus_trdy_n),
    .bus_stop_n(pci_bus_stop_n),
    .bus_address(pci_bus_address),
    .parity_error(pci_address_parity_error),
    .own_address(pci_master_own_address),
    .now_frame_n(pci_frame_n_in),
    .now_irdy_n(pci_irdy_n_in),
    .drive_trdy_n(pci_trdy_n_out),
    .drive_stop_n(pci_stop_n_out),
    .in_free(pci_in_free),
    .master_pending(pci_master_pending),
    .push(pci_target_push),
    .msg(pci_target_msg),
    .rd_valid(pci_rd_valid),
    .rd_msg(pci_rd_msg),
    .rd_pop(pci_rd_pop),
    .ad_load(pci_target_ad_load),
    .ad(pci_target_ad),
    .ad_drive(pci_target_ad_drive),
    .trdy_n(pci_target_trdy_n),
    .devsel_n(pci_target_devsel_n),
    .stop_n(pci_target_stop_n),
    .drive(pci_target_drive),
    .data_check(pci_target_check),
    .evt_parity(pci_target_parity),
    .evt_discard(pci_evt_discard)
  );

  pci_master u_pci_master (
    .clk(pci_clk),
    .rst_n(pci_logic_rst_n),
    .test_mode(test_mode),
    .core_down(core_down),
    .pm_valid(pci_pm_valid),
    .pm_msg(pci_pm_msg),
    .pm_pop(pci_pm_pop),
    .in_free(pci_in_free),
    .done_push(pci_master_push),
    .done_msg(pci_master_msg),
    .done_pending(pci_master_pending),
    .bus_ad(pci_bus_ad),
    .bus_frame_n(pci_bus_frame_n),
    .bus_irdy_n(pci_bus_irdy_n),
    .bus_trdy_n(pci_bus_trdy_n),
    .bus_devsel_n(pci_bus_devsel_n),
    .bus_stop_n(pci_bus_stop_n),
    .now_trdy_n(pci_trdy_n_in),
    .now_stop_n(pci_stop_n_in),
    .bridge_req(pci_bridge_req),
    .bridge_gnt(pci_bridge_gnt),
    .ad_load(pci_master_ad_load),
    .ad(pci_master_ad),
    .ad_drive(pci_master_ad_drive),
    .cbe_n(pci_master_cbe_n),
    .cbe_drive(pci_master_cbe_drive),
    .frame_n(pci_master_frame_n),
    .frame_drive(pci_master_frame_drive),
    .irdy_n(pci_master_irdy_n),
    .irdy_drive(pci_master_irdy_drive),
    .data_check(pci_master_check),
    .own_address(pci_master_own_address),
    .perr_window(pci_master_perr_window)
  );

  pci_arbiter u_pci_arbiter (
    .clk(pci_clk),
    .rst_n(pci_logic_rst_n),
    .bus_address(pci_bus_address),
    .bus_req_n(pci_bus_req_n),
    .bridge_req(pci_bridge_req),
    .bridge_gnt(pci_bridge_gnt),
    .gnt_n_now(pci_gnt_n_now),
    .gnt_n_next(pci_gnt_n_next)
  );

endmodule
