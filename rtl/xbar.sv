// Address crossbar and register bus master

module xbar
  import zillah_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // cache refills
  input  logic ic_miss_valid,
  input  logic [23:5] ic_miss_line,
  input  logic [2:0] ic_miss_word,
  output logic ic_miss_ready,
  input  logic dc_miss_valid,
  input  logic [23:5] dc_miss_line,
  input  logic [2:0] dc_miss_word,
  output logic dc_miss_ready,

  // buffer line requests
  input  logic line_valid,
  input  sched_req_t line_req,
  output logic line_ready,

  // scheduler queue
  output logic sq_valid,
  output sched_req_t sq_req,
  input  logic sq_ready,

  // uncached processor accesses
  input  logic io_valid,
  input  logic io_write,
  input  logic [31:0] io_addr,
  input  logic [31:0] io_wdata,
  input  logic [3:0] io_byte_en,
  output logic io_ready,
  output logic io_rvalid,
  output logic [31:0] io_rdata,
  output logic io_error,

  // PCI master requests and completions
  output logic pm_push,
  output pm_msg_t pm_msg,
  input  logic pm_ready,
  input  logic pci_down,
  input  logic done_valid,
  input  logic done_last,
  input  logic done_error,
  input  logic [31:0] done_data,

  // register accesses from PCI
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [11:2] reg_index,
  input  logic [31:0] reg_wdata,
  input  logic [3:0] reg_byte_en,
  output logic reg_ready,
  output logic reg_rvalid,
  output logic [31:0] reg_rdata,

  // register bus
  output logic [11:2] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [31:0] hwdata,
  output logic [3:0] hwstrb,
  input  logic hready,
  input  logic [31:0] hrdata,

  // configuration
  input  logic [31:0] cfg_addr,
  output logic master_abort
);

  logic running;

  // hold every ready low in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // scheduler queue merge

  // requesters, in their order of precedence when they arrive together
  localparam int SRC_DCACHE = 0;
  localparam int SRC_ICACHE = 1;
  localparam int SRC_LINE = 2;

  logic [2:0] source_valid;
  logic [2:0] waiting;
  logic [2:0] grant;
  logic out_load;
  sched_req_t dcache_req;
  sched_req_t icache_req;

  // older[0] dcache before icache, older[1] dcache before line, older[2] icache before line
  logic [2:0] older;
  logic [2:0] older_now;

  assign source_valid = {line_valid, ic_miss_valid, dc_miss_valid};

  // Judge age from who was already waiting, and keep the fixed precedence for a tie.
  always_comb begin
    older_now[0] = waiting[SRC_DCACHE] & waiting[SRC_ICACHE] ? older[0] : ~waiting[SRC_ICACHE];
    older_now[1] = waiting[SRC_DCACHE] & waiting[SRC_LINE] ? older[1] : ~waiting[SRC_LINE];
    older_now[2] = waiting[SRC_ICACHE] & waiting[SRC_LINE] ? older[2] : ~waiting[SRC_LINE];
  end

  always_comb begin
    grant[SRC_DCACHE] = source_valid[SRC_DCACHE]
                        & (~source_valid[SRC_ICACHE] | older_now[0])
                        & (~source_valid[SRC_LINE] | older_now[1]);
    grant[SRC_ICACHE] = source_valid[SRC_ICACHE]
                        & (~source_valid[SRC_DCACHE] | ~older_now[0])
                        & (~source_valid[SRC_LINE] | older_now[2]);
    grant[SRC_LINE] = source_valid[SRC_LINE]
                      & (~source_valid[SRC_DCACHE] | ~older_now[1])
                      & (~source_valid[SRC_ICACHE] | ~older_now[2]);
  end

  assign out_load = running & (~sq_valid | sq_ready);
  assign dc_miss_ready = grant[SRC_DCACHE] & out_load;
  assign ic_miss_ready = grant[SRC_ICACHE] & out_load;
  assign line_ready = grant[SRC_LINE] & out_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      older <= '0;
    end else begin
      waiting <= source_valid & ~(grant & {3{out_load}});
      older <= older_now;
    end
  end

  always_comb begin
    dcache_req = '0;
    dcache_req.line = dc_miss_line;
    dcache_req.to_cache = 1'b1;
    dcache_req.dcache = 1'b1;
    dcache_req.word = dc_miss_word;
    icache_req = '0;
    icache_req.line = ic_miss_line;
    icache_req.to_cache = 1'b1;
    icache_req.word = ic_miss_word;
  end

  // The request is registered here because the queue write continues into the
  // scheduler's flag logic. This adds one cycle to every refill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_valid <= 1'b0;
      sq_req <= '0;
    end else if (out_load) begin
      sq_valid <= |source_valid;
      if (grant[SRC_DCACHE]) begin
        sq_req <= dcache_req;
      end else if (grant[SRC_ICACHE]) begin
        sq_req <= icache_req;
      end else if (grant[SRC_LINE]) begin
        sq_req <= line_req;
      end
    end
  end

  // ---------------------------------------------------------------
  // processor accesses

  typedef enum logic [2:0] {
    IO_IDLE,
    IO_REGISTER,
    IO_PUSH,
    IO_WAIT
  } io_state_t;

  io_state_t io_state;
  logic io_accept;
  logic hit_registers;
  logic hit_cfg_data;
  logic hit_pci_io;
  logic hit_pci_memory;
  logic hit_pci;
  pm_msg_t pm_next;
  logic io_write_q;
  logic [11:2] io_index_q;
  logic [31:0] io_wdata_q;
  logic [3:0] io_byte_en_q;
  logic cpu_done;
  logic pci_drop;
  logic access_clk;

  assign io_ready = running & (io_state == IO_IDLE);
  assign io_accept = io_valid & io_ready;

  // decode the processor address
  assign hit_registers = (io_addr[31:12] == CPU_REG_BASE[31:12]);
  assign hit_cfg_data = hit_registers & (io_addr[11:2] == 10'h004);
  assign hit_pci_io = (io_addr[31:16] == CPU_PCI_IO_BASE[31:16]);
  assign hit_pci_memory = io_addr[31];
  assign hit_pci = hit_cfg_data | hit_pci_io | hit_pci_memory;

  always_comb begin
    pm_next.addr = io_addr;
    pm_next.byte_en = io_byte_en;
    pm_next.data = io_wdata;
    if (hit_cfg_data) begin
      pm_next.kind = io_write ? PM_CFG_WRITE : PM_CFG_READ;
      pm_next.addr = cfg_addr;
    end else if (hit_pci_io) begin
      pm_next.kind = io_write ? PM_IO_WRITE : PM_IO_READ;
      pm_next.addr = {16'h0000, io_addr[15:0]};
    end else begin
      pm_next.kind = io_write ? PM_MEM_WRITE : PM_MEM_READ;
    end
  end

  // A PCI access that meets pci_down ends at once, since the master can no longer answer.
  assign pci_drop = pci_down & ((io_accept & hit_pci) | (io_state == IO_PUSH) | (io_state == IO_WAIT));

  // hold the accepted access on a clock gated by its acceptance
  clock_gate u_access_gate (
    .clk(clk),
    .enable(io_accept | ~running),
    .test_enable(test_mode),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      io_write_q <= 1'b0;
      io_index_q <= '0;
      io_wdata_q <= '0;
      io_byte_en_q <= '0;
      pm_msg <= '0;
    end else if (io_accept) begin
      io_write_q <= io_write;
      io_index_q <= io_addr[11:2];
      io_wdata_q <= io_wdata;
      io_byte_en_q <= io_byte_en;
      pm_msg <= pm_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_state <= IO_IDLE;
      pm_push <= 1'b0;
    end else begin
      case (io_state)
        IO_IDLE: begin
          if (io_accept) begin
            if (hit_pci & ~pci_down) begin
              io_state <= IO_PUSH;
              pm_push <= 1'b1;
            end else if (hit_registers & ~hit_cfg_data) begin
              io_state <= IO_REGISTER;
            end
          end
        end
        IO_REGISTER: begin
          if (cpu_done) begin
            io_state <= IO_IDLE;
          end
        end
        IO_PUSH: begin
          if (pci_down) begin
            io_state <= IO_IDLE;
            pm_push <= 1'b0;
          end else if (pm_ready) begin
            pm_push <= 1'b0;
            io_state <= io_write_q ? IO_IDLE : IO_WAIT;
          end
        end
        IO_WAIT: begin
          if (pci_down | (done_valid & done_last)) begin
            io_state <= IO_IDLE;
          end
        end
        default: begin
          io_state <= IO_IDLE;
        end
      endcase
    end
  end

  // respond to the processor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_rvalid <= 1'b0;
      io_rdata <= '0;
      io_error <= 1'b0;
      master_abort <= 1'b0;
    end else begin
      io_rvalid <= 1'b0;
      io_error <= 1'b0;
      master_abort <= pci_drop | (done_valid & done_error & ~pci_down);
      if (pci_drop) begin
        io_rvalid <= 1'b1;
        io_rdata <= '1;
        io_error <= 1'b1;
      end else if (io_accept & ~hit_pci & ~hit_registers) begin
        io_rvalid <= 1'b1;
        io_rdata <= '1;
        io_error <= 1'b1;
      end else if ((io_state == IO_PUSH) & pm_ready & io_write_q) begin
        io_rvalid <= 1'b1;
      end else if ((io_state == IO_WAIT) & done_valid & done_last) begin
        io_rvalid <= 1'b1;
        io_rdata <= done_error ? '1 : done_data;
        io_error <= done_error;
      end else if (cpu_done) begin
        io_rvalid <= 1'b1;
        io_rdata <= hrdata;
      end
    end
  end

  // ---------------------------------------------------------------
  // register bus

  logic cpu_request;
  logic cpu_waiting;
  logic pci_waiting;
  logic cpu_first;
  logic cpu_first_now;
  logic bus_idle;
  logic grant_cpu;
  logic grant_pci;
  logic address_phase;
  logic data_phase;
  logic owner_pci;
  logic bus_done;
  logic cpu_issued;

  assign cpu_request = (io_state == IO_REGISTER) & ~cpu_issued;

  // The earlier arrival wins, and PCI wins a tie.
  assign cpu_first_now = cpu_waiting & pci_waiting ? cpu_first : cpu_waiting & ~pci_waiting;
  assign bus_idle = running & ~address_phase & ~data_phase;
  assign grant_pci = bus_idle & reg_valid & (~cpu_request | ~cpu_first_now);
  assign grant_cpu = bus_idle & cpu_request & (~reg_valid | cpu_first_now);
  assign reg_ready = grant_pci;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpu_waiting <= 1'b0;
      pci_waiting <= 1'b0;
      cpu_first <= 1'b0;
    end else begin
      cpu_waiting <= cpu_request & ~grant_cpu;
      pci_waiting <= reg_valid & ~grant_pci;
      cpu_first <= cpu_first_now;
    end
  end

  // drive the address and data phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_phase <= 1'b0;
      data_phase <= 1'b0;
      owner_pci <= 1'b0;
      cpu_issued <= 1'b0;
      haddr <= '0;
      hwrite <= 1'b0;
      hwdata <= '0;
      hwstrb <= '0;
    end else begin
      if (grant_pci | grant_cpu) begin
        address_phase <= 1'b1;
        owner_pci <= grant_pci;
        haddr <= grant_pci ? reg_index : io_index_q;
        hwrite <= grant_pci ? reg_write : io_write_q;
        hwdata <= grant_pci ? reg_wdata : io_wdata_q;
        hwstrb <= grant_pci ? reg_byte_en : io_byte_en_q;
      end else if (address_phase & hready) begin
        address_phase <= 1'b0;
        data_phase <= 1'b1;
      end else if (bus_done) begin
        data_phase <= 1'b0;
      end
      if (grant_cpu) begin
        cpu_issued <= 1'b1;
      end else if (cpu_done) begin
        cpu_issued <= 1'b0;
      end
    end
  end

  assign htrans = address_phase ? 2'b10 : 2'b00;
  assign bus_done = data_phase & hready;
  assign cpu_done = bus_done & ~owner_pci;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_rvalid <= bus_done & owner_pci & ~hwrite;
      if (bus_done & owner_pci) begin
        reg_rdata <= hrdata;
      end
    end
  end

endmodule
