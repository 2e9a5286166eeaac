// Zillah-HBMC shared types

package zillah_pkg;

  // buffer lines, SDRAM addresses
  localparam int BUF_LINES = 128;
  localparam int LINE_W = 7;
  localparam int SD_ADDR_W = 24;

  // scheduler queue depth, set after trial synthesis
  localparam int QUEUE_DEPTH = 4;

  // PCI windows, fixed because the pinout has no IDSEL
  localparam logic [31:0] PCI_MEM_BASE = 32'h0000_0000;
  localparam logic [31:0] PCI_REG_BASE = 32'h0100_0000;

  // processor address map
  localparam logic [31:0] CPU_REG_BASE = 32'h1000_0000;
  localparam logic [31:0] CPU_PCI_IO_BASE = 32'h4000_0000;

  // messages from the PCI domain to the core, in bus order
  typedef enum logic [2:0] {
    IN_MEM_WRITE = 3'd0,
    IN_REG_WRITE = 3'd1,
    IN_MEM_READ = 3'd2,
    IN_REG_READ = 3'd3,
    IN_READ_RELEASE = 3'd4,
    IN_MASTER_DONE = 3'd5
  } in_kind_t;

  typedef struct packed {
    in_kind_t kind;
    logic last;
    logic error;
    logic [23:2] addr;
    logic [3:0] byte_en;
    logic [31:0] data;
  } in_msg_t;

  // read data from the core to the PCI target
  typedef struct packed {
    logic last;
    logic error;
    logic [31:0] data;
  } rd_msg_t;

  // processor requests to the PCI master
  typedef enum logic [2:0] {
    PM_MEM_READ = 3'd0,
    PM_MEM_WRITE = 3'd1,
    PM_IO_READ = 3'd2,
    PM_IO_WRITE = 3'd3,
    PM_CFG_READ = 3'd4,
    PM_CFG_WRITE = 3'd5
  } pm_kind_t;

  typedef struct packed {
    pm_kind_t kind;
    logic [31:0] addr;
    logic [3:0] byte_en;
    logic [31:0] data;
  } pm_msg_t;

  // one scheduler queue request, a 32-byte line
  typedef struct packed {
    logic [23:5] line;
    logic write;
    logic to_cache;
    logic dcache;
    logic [LINE_W-1:0] buf_line;
    logic [2:0] word;
  } sched_req_t;

  // SDRAM timing registers, in SDRAM clocks
  typedef struct packed {
    logic [3:0] t_rcd;
    logic [3:0] t_rp;
    logic [3:0] t_ras;
    logic [3:0] t_rc;
    logic [3:0] t_wr;
    logic [3:0] t_rrd;
    logic [3:0] t_rfc;
    logic [11:0] t_refi;
  } sd_timing_t;

  // memory test command, broadcast to every SRAM
  typedef struct packed {
    logic [9:0] select;
    logic men;
    logic wen;
    logic ren;
    logic [7:0] addr;
    logic [63:0] din;
  } bist_cmd_t;

endpackage
