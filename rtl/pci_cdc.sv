// PCI and core crossing

module pci_cdc
  import zillah_pkg::*;
(
  input  logic core_clk,
  input  logic pci_clk,

  // reset sequencing
  input  logic core_fifo_clear,
  input  logic pci_fifo_clear,
  input  logic pci_stopping,
  input  logic core_down,
  output logic pci_pushing,
  output logic core_inbound_empty,

  // PCI side
  input  logic pci_in_push,
  input  in_msg_t pci_in_msg,
  output logic [4:0] pci_in_free,
  output logic pci_rd_valid,
  output rd_msg_t pci_rd_msg,
  input  logic pci_rd_pop,
  output logic pci_pm_valid,
  output pm_msg_t pci_pm_msg,
  input  logic pci_pm_pop,
  input  logic pci_evt_parity,
  input  logic pci_evt_discard,

  // core side
  output logic in_valid,
  output in_msg_t in_msg,
  input  logic in_pop,
  input  logic rd_push,
  input  rd_msg_t rd_msg,
  output logic rd_ready,
  input  logic pm_push,
  input  pm_msg_t pm_msg,
  output logic pm_ready,
  output logic evt_parity,
  output logic evt_discard
);

  localparam int IN_BITS = 3;
  localparam int RD_BITS = 3;
  localparam int PM_BITS = 1;

  logic [IN_BITS:0] in_free;
  logic [RD_BITS:0] rd_free;
  logic [PM_BITS:0] pm_free;
  logic in_accept;
  logic [1:0] event_toggle;
  logic [1:0] event_sync;
  logic [1:0] event_seen;

  // Inbound: PCI target and master to the core
  assign in_accept = pci_in_push && !pci_stopping;

  async_fifo #(.WIDTH($bits(in_msg_t)), .ADDR_BITS(IN_BITS)) u_inbound (
    .write_clk(pci_clk),
    .write_clear(pci_fifo_clear),
    .push(in_accept),
    .write_data(pci_in_msg),
    .write_free(in_free),
    .read_clk(core_clk),
    .read_clear(core_fifo_clear),
    .pop(in_pop),
    .read_valid(in_valid),
    .read_data(in_msg)
  );

  // Show no space while either side is stopping, so the target disconnects
  assign pci_in_free = (core_down || pci_stopping) ? '0 : 5'(in_free);
  assign pci_pushing = pci_in_push;
  assign core_inbound_empty = !in_valid;

  // Read data for the target
  async_fifo #(.WIDTH($bits(rd_msg_t)), .ADDR_BITS(RD_BITS)) u_read_data (
    .write_clk(core_clk),
    .write_clear(core_fifo_clear),
    .push(rd_push),
    .write_data(rd_msg),
    .write_free(rd_free),
    .read_clk(pci_clk),
    .read_clear(pci_fifo_clear),
    .pop(pci_rd_pop),
    .read_valid(pci_rd_valid),
    .read_data(pci_rd_msg)
  );

  assign rd_ready = (rd_free != '0);

  // Processor requests for the master, two entries
  async_fifo #(.WIDTH($bits(pm_msg_t)), .ADDR_BITS(PM_BITS)) u_master_request (
    .write_clk(core_clk),
    .write_clear(core_fifo_clear),
    .push(pm_push),
    .write_data(pm_msg),
    .write_free(pm_free),
    .read_clk(pci_clk),
    .read_clear(pci_fifo_clear),
    .pop(pci_pm_pop),
    .read_valid(pci_pm_valid),
    .read_data(pci_pm_msg)
  );

  assign pm_ready = (pm_free != '0);

  // Events: toggle on each PCI pulse, detect each change on the core side
  always_ff @(posedge pci_clk) begin
    if (pci_evt_parity) begin
      event_toggle[0] <= !event_toggle[0];
    end
    if (pci_evt_discard) begin
      event_toggle[1] <= !event_toggle[1];
    end
  end

  sync_2ff #(.WIDTH(2)) u_event_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(event_toggle),
    .q(event_sync)
  );

  always_ff @(posedge core_clk) begin
    event_seen <= event_sync;
  end

  assign evt_parity = (event_sync[0] != event_seen[0]);
  assign evt_discard = (event_sync[1] != event_seen[1]);

endmodule
