// PCI unit bench bus, pads and models

// The four PCI units wired as in the core, with pad models and pull-ups
module pci_unit_bus
  import zillah_pkg::*;
#(
  parameter int DISCARD_BITS = 15
) (
  input  logic clk,
  input  logic logic_rst_n,
  input  logic pad_rst_n,
  input  logic test_mode,
  input  logic core_down,

  // bus lines
  inout  wire [31:0] ad,
  inout  wire [3:0] cbe_n,
  inout  wire par,
  inout  wire frame_n,
  inout  wire irdy_n,
  inout  wire trdy_n,
  inout  wire devsel_n,
  inout  wire stop_n,
  inout  wire perr_n,
  input  logic [1:0] req_n,
  output logic [1:0] gnt_n,

  // crossing side
  output logic in_push,
  output in_msg_t in_msg,
  input  logic [4:0] in_free,
  input  logic rd_valid,
  input  rd_msg_t rd_msg,
  output logic rd_pop,
  input  logic pm_valid,
  input  pm_msg_t pm_msg,
  output logic pm_pop,
  output logic evt_parity,
  output logic evt_discard,

  // test use of the pads
  output logic [7:0] scan_in,
  output logic scan_en,
  input  logic [7:0] scan_out,
  output logic bist_pin_start,
  input  logic bist_done,
  input  logic bist_fail,

  // enables seen by the contention monitor
  output logic [31:0] ad_oe,
  output logic cbe_oe,
  output logic par_oe,
  output logic frame_oe,
  output logic irdy_oe,
  output logic target_oe,

  // the master's PERR# window, the clock in which it looks at PERR#
  output logic perr_window
);

  logic [31:0] ad_out;
  logic [3:0] cbe_n_out;
  logic par_out;
  logic frame_n_out;
  logic irdy_n_out;
  logic trdy_n_out;
  logic trdy_n_oe;
  logic devsel_n_out;
  logic devsel_n_oe;
  logic stop_n_out;
  logic stop_n_oe;
  logic perr_n_out;
  logic perr_n_oe;

  // pads
  for (genvar i = 0; i < 32; i++) begin : gen_ad
    assign ad[i] = ad_oe[i] ? ad_out[i] : 1'bz;
    pullup (ad[i]);
  end

  for (genvar i = 0; i < 4; i++) begin : gen_cbe
    assign cbe_n[i] = cbe_oe ? cbe_n_out[i] : 1'bz;
    pullup (cbe_n[i]);
  end

  assign par = par_oe ? par_out : 1'bz;
  assign frame_n = frame_oe ? frame_n_out : 1'bz;
  assign irdy_n = irdy_oe ? irdy_n_out : 1'bz;
  assign trdy_n = trdy_n_oe ? trdy_n_out : 1'bz;
  assign devsel_n = devsel_n_oe ? devsel_n_out : 1'bz;
  assign stop_n = stop_n_oe ? stop_n_out : 1'bz;
  assign perr_n = perr_n_oe ? perr_n_out : 1'bz;
  assign target_oe = trdy_n_oe || devsel_n_oe || stop_n_oe;

  pullup (par);
  pullup (frame_n);
  pullup (irdy_n);
  pullup (trdy_n);
  pullup (devsel_n);
  pullup (stop_n);
  pullup (perr_n);

  // units, wired as in the core
  logic [31:0] bus_ad;
  logic [3:0] bus_cbe_n;
  logic bus_frame_n;
  logic bus_irdy_n;
  logic bus_trdy_n;
  logic bus_devsel_n;
  logic bus_stop_n;
  logic [1:0] bus_req_n;
  logic bus_address;
  logic address_parity_error;
  logic data_parity_error;
  logic target_ad_load;
  logic [31:0] target_ad;
  logic target_ad_drive;
  logic target_trdy_n;
  logic target_devsel_n;
  logic target_stop_n;
  logic target_drive;
  logic target_check;
  logic target_push;
  in_msg_t target_msg;
  logic target_parity;
  logic master_ad_load;
  logic [31:0] master_ad;
  logic master_ad_drive;
  logic [3:0] master_cbe_n;
  logic master_cbe_drive;
  logic master_frame_n;
  logic master_frame_drive;
  logic master_irdy_n;
  logic master_irdy_drive;
  logic master_check;
  logic master_push;
  in_msg_t master_msg;
  logic master_pending;
  logic master_own_address;
  logic target_perr;
  logic bridge_req;
  logic bridge_gnt;
  logic [1:0] gnt_n_next;
  logic [1:0] gnt_n_now;

  assign in_push = master_push || target_push;
  assign in_msg = master_push ? master_msg : target_msg;
  assign target_perr = perr_window && pad_rst_n && !perr_n;
  assign evt_parity = target_parity || data_parity_error || target_perr;

  pci_io u_pci_io (
    .clk(clk),
    .rst_n(logic_rst_n),
    .pad_rst_n(pad_rst_n),
    .test_mode(test_mode),
    .pci_ad_in(ad),
    .pci_ad_out(ad_out),
    .pci_ad_oe(ad_oe),
    .pci_cbe_n_in(cbe_n),
    .pci_cbe_n_out(cbe_n_out),
    .pci_cbe_n_oe(cbe_oe),
    .pci_par_in(par),
    .pci_par_out(par_out),
    .pci_par_oe(par_oe),
    .pci_frame_n_in(frame_n),
    .pci_frame_n_out(frame_n_out),
    .pci_frame_n_oe(frame_oe),
    .pci_irdy_n_in(irdy_n),
    .pci_irdy_n_out(irdy_n_out),
    .pci_irdy_n_oe(irdy_oe),
    .pci_trdy_n_in(trdy_n),
    .pci_trdy_n_out(trdy_n_out),
    .pci_trdy_n_oe(trdy_n_oe),
    .pci_devsel_n_in(devsel_n),
    .pci_devsel_n_out(devsel_n_out),
    .pci_devsel_n_oe(devsel_n_oe),
    .pci_stop_n_in(stop_n),
    .pci_stop_n_out(stop_n_out),
    .pci_stop_n_oe(stop_n_oe),
    .pci_perr_n_out(perr_n_out),
    .pci_perr_n_oe(perr_n_oe),
    .pci_req_n(req_n),
    .pci_gnt_n(gnt_n),
    .bus_ad(bus_ad),
    .bus_cbe_n(bus_cbe_n),
    .bus_frame_n(bus_frame_n),
    .bus_irdy_n(bus_irdy_n),
    .bus_trdy_n(bus_trdy_n),
    .bus_devsel_n(bus_devsel_n),
    .bus_stop_n(bus_stop_n),
    .bus_req_n(bus_req_n),
    .bus_address(bus_address),
    .parity_error(address_parity_error),
    .data_parity_error(data_parity_error),
    .target_ad_load(target_ad_load),
    .target_ad(target_ad),
    .target_ad_drive(target_ad_drive),
    .target_trdy_n(target_trdy_n),
    .target_devsel_n(target_devsel_n),
    .target_stop_n(target_stop_n),
    .target_drive(target_drive),
    .master_ad_load(master_ad_load),
    .master_ad(master_ad),
    .master_ad_drive(master_ad_drive),
    .master_cbe_n(master_cbe_n),
    .master_cbe_drive(master_cbe_drive),
    .master_frame_n(master_frame_n),
    .master_frame_drive(master_frame_drive),
    .master_irdy_n(master_irdy_n),
    .master_irdy_drive(master_irdy_drive),
    .data_check(target_check || master_check),
    .gnt_n_next(gnt_n_next),
    .gnt_n_now(gnt_n_now),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .scan_out(scan_out),
    .bist_pin_start(bist_pin_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  pci_target #(.DISCARD_BITS(DISCARD_BITS)) u_pci_target (
    .clk(clk),
    .rst_n(logic_rst_n),
    .test_mode(test_mode),
    .core_down(core_down),
    .bus_ad(bus_ad),
    .bus_cbe_n(bus_cbe_n),
    .bus_frame_n(bus_frame_n),
    .bus_irdy_n(bus_irdy_n),
    .bus_trdy_n(bus_trdy_n),
    .bus_stop_n(bus_stop_n),
    .bus_address(bus_address),
    .parity_error(address_parity_error),
    .own_address(master_own_address),
    .now_frame_n(frame_n),
    .now_irdy_n(irdy_n),
    .drive_trdy_n(trdy_n_out),
    .drive_stop_n(stop_n_out),
    .in_free(in_free),
    .master_pending(master_pending),
    .push(target_push),
    .msg(target_msg),
    .rd_valid(rd_valid),
    .rd_msg(rd_msg),
    .rd_pop(rd_pop),
    .ad_load(target_ad_load),
    .ad(target_ad),
    .ad_drive(target_ad_drive),
    .trdy_n(target_trdy_n),
    .devsel_n(target_devsel_n),
    .stop_n(target_stop_n),
    .drive(target_drive),
    .data_check(target_check),
    .evt_parity(target_parity),
    .evt_discard(evt_discard)
  );

  pci_master u_pci_master (
    .clk(clk),
    .rst_n(logic_rst_n),
    .test_mode(test_mode),
    .core_down(core_down),
    .pm_valid(pm_valid),
    .pm_msg(pm_msg),
    .pm_pop(pm_pop),
    .in_free(in_free),
    .done_push(master_push),
    .done_msg(master_msg),
    .done_pending(master_pending),
    .bus_ad(bus_ad),
    .bus_frame_n(bus_frame_n),
    .bus_irdy_n(bus_irdy_n),
    .bus_trdy_n(bus_trdy_n),
    .bus_devsel_n(bus_devsel_n),
    .bus_stop_n(bus_stop_n),
    .now_trdy_n(trdy_n),
    .now_stop_n(stop_n),
    .bridge_req(bridge_req),
    .bridge_gnt(bridge_gnt),
    .ad_load(master_ad_load),
    .ad(master_ad),
    .ad_drive(master_ad_drive),
    .cbe_n(master_cbe_n),
    .cbe_drive(master_cbe_drive),
    .frame_n(master_frame_n),
    .frame_drive(master_frame_drive),
    .irdy_n(master_irdy_n),
    .irdy_drive(master_irdy_drive),
    .data_check(master_check),
    .own_address(master_own_address),
    .perr_window(perr_window)
  );

  pci_arbiter u_pci_arbiter (
    .clk(clk),
    .rst_n(logic_rst_n),
    .bus_address(bus_address),
    .bus_req_n(bus_req_n),
    .bridge_req(bridge_req),
    .bridge_gnt(bridge_gnt),
    .gnt_n_now(gnt_n_now),
    .gnt_n_next(gnt_n_next)
  );

  // Never push into a full inbound FIFO, and never from both units at once
  int errors = 0;

  // The bridge never drives PERR# itself in the clock in which its master
  // looks at PERR# (release 1.1), so the master needs no term that leaves
  // out the bridge's own PERR#. Checked in the middle of every clock, in
  // every bench of the PCI units.
  int perr_window_clocks = 0;

  always @(negedge clk) begin
    if (logic_rst_n && perr_window === 1'b1) begin
      perr_window_clocks++;
      if (perr_n_oe !== 1'b0) begin
        errors++;
        $display("%t bus: FAIL the bridge drives PERR# in the clock of its master's PERR# window", $realtime);
      end
    end
  end

  always @(posedge clk) begin
    if (logic_rst_n && in_push && in_free == 5'd0 && !core_down) begin
      errors++;
      $display("%t bus: ERROR push with no inbound space", $realtime);
    end
    if (master_push && target_push) begin
      errors++;
      $display("%t bus: ERROR target and master push together", $realtime);
    end
  end

endmodule

// Crossing and core seen from the PCI side: inbound FIFO, read streams
// made from a memory model, and the processor request FIFO
module pci_unit_core
  import zillah_pkg::*;
(
  input  logic clk,
  input  logic in_push,
  input  in_msg_t in_msg,
  output logic [4:0] in_free,
  output logic rd_valid,
  output rd_msg_t rd_msg,
  input  logic rd_pop,
  output logic pm_valid,
  output pm_msg_t pm_msg,
  input  logic pm_pop,
  input  logic core_down
);

  localparam int IN_DEPTH = 8;
  localparam int RD_DEPTH = 8;

  in_msg_t inbound[$];
  in_msg_t received[$];
  rd_msg_t read_fifo[$];
  pm_msg_t pm_fifo[$];
  bit [31:0] memory [bit [23:2]];
  bit [31:0] registers [bit [11:2]];

  // drain and stream controls, set by the bench; a popped entry shows as
  // free only free_lag clocks later, as through the Gray pointer crossing
  bit drain = 1;
  int free_lag = 4;
  int returning[$];
  int read_delay = 6;
  int pause_at = -1;
  int pause_clocks = 0;
  int pushed = 0;
  bit stream_active = 0;
  bit stream_release = 0;
  bit [23:2] stream_addr;
  int stream_left = 0;
  int stream_wait = 0;
  bit stream_reg = 0;
  int streams = 0;

  initial begin
    in_free = 5'(IN_DEPTH);
    rd_valid = 0;
    rd_msg = '0;
    pm_valid = 0;
    pm_msg = '0;
  end

  // Queue a processor request; it shows at the next edge
  function automatic void request(pm_kind_t kind, bit [31:0] addr, bit [3:0] byte_en, bit [31:0] data);
    pm_msg_t item;
    item.kind = kind;
    item.addr = addr;
    item.byte_en = byte_en;
    item.data = data;
    pm_fifo.push_back(item);
  endfunction

  function automatic bit [31:0] read_word(bit [23:2] address);
    return memory.exists(address) ? memory[address] : {8'ha5, 2'b00, address};
  endfunction

  function automatic void write_word(bit [23:2] address, bit [31:0] data, bit [3:0] byte_en);
    bit [31:0] old;
    old = read_word(address);
    for (int i = 0; i < 4; i++) begin
      if (byte_en[i]) begin
        old[8 * i +: 8] = data[8 * i +: 8];
      end
    end
    memory[address] = old;
  endfunction

  function automatic void write_register(bit [11:2] index, bit [31:0] data, bit [3:0] byte_en);
    bit [31:0] old;
    old = registers.exists(index) ? registers[index] : 32'h0;
    for (int i = 0; i < 4; i++) begin
      if (byte_en[i]) begin
        old[8 * i +: 8] = data[8 * i +: 8];
      end
    end
    registers[index] = old;
  endfunction

  always @(posedge clk) begin
    in_msg_t head;
    rd_msg_t word;

    // producer side first, so a pop and a push of the same edge both count
    if (rd_pop && read_fifo.size() != 0) begin
      void'(read_fifo.pop_front());
    end
    if (pm_pop && pm_fifo.size() != 0) begin
      void'(pm_fifo.pop_front());
    end
    if (in_push && inbound.size() + returning.size() < IN_DEPTH && !core_down) begin
      inbound.push_back(in_msg);
    end

    // one message a clock into the core model
    for (int i = 0; i < returning.size(); i++) begin
      returning[i]--;
    end
    while (returning.size() != 0 && returning[0] <= 0) begin
      void'(returning.pop_front());
    end
    // a read waits at the head until the stream before it has ended
    if (drain && inbound.size() != 0 && !(stream_active && inbound[0].kind inside {IN_MEM_READ, IN_REG_READ})) begin
      head = inbound.pop_front();
      returning.push_back(free_lag);
      received.push_back(head);
      case (head.kind)
        IN_MEM_WRITE: write_word(head.addr, head.data, head.byte_en);
        IN_REG_WRITE: write_register(head.addr[11:2], head.data, head.byte_en);
        IN_MEM_READ, IN_REG_READ: begin
          stream_active = 1;
          stream_release = 0;
          stream_reg = head.kind == IN_REG_READ;
          stream_addr = head.addr;
          stream_left = stream_reg ? 1 : head.data[0] ? 32'h40_0000 - int'(head.addr) : 8 - int'(head.addr[4:2]);
          stream_wait = read_delay;
          pushed = 0;
          streams++;
        end
        IN_READ_RELEASE: stream_release = 1;
        default: ;
      endcase
    end

    // stream one word a clock once the data is there, with one pause if
    // the bench asks for it
    if (stream_active && stream_wait > 0) begin
      stream_wait--;
    end else if (stream_active && pushed == pause_at && pause_clocks > 0 && !stream_release) begin
      pause_clocks--;
    end else if (stream_active && read_fifo.size() < RD_DEPTH) begin
      word.last = stream_left == 1 || stream_release;
      word.error = 1'b0;
      word.data = stream_reg ? (registers.exists(stream_addr[11:2]) ? registers[stream_addr[11:2]] : 32'h0)
                             : read_word(stream_addr);
      read_fifo.push_back(word);
      pushed++;
      stream_addr++;
      stream_left--;
      if (word.last) begin
        stream_active = 0;
      end
    end

    if (core_down) begin
      inbound.delete();
      returning.delete();
      read_fifo.delete();
      pm_fifo.delete();
      stream_active = 0;
    end

    // outputs change after the edge, as from registers
    in_free <= 5'(IN_DEPTH - inbound.size() - returning.size());
    rd_valid <= read_fifo.size() != 0;
    rd_msg <= read_fifo.size() != 0 ? read_fifo[0] : '0;
    pm_valid <= pm_fifo.size() != 0;
    pm_msg <= pm_fifo.size() != 0 ? pm_fifo[0] : '0;
  end

endmodule

// External PCI master with its own checks of the target protocol
module pci_unit_master #(
  parameter real DRIVE_NS = 4.0
) (
  input  logic clk,
  inout  wire [31:0] ad,
  inout  wire [3:0] cbe_n,
  inout  wire par,
  inout  wire frame_n,
  inout  wire irdy_n,
  input  wire trdy_n,
  input  wire devsel_n,
  input  wire stop_n,
  input  wire perr_n,
  output logic req_n,
  input  logic gnt_n,
  output logic [4:0] drives
);

  // attempt results
  localparam int DONE = 0;
  localparam int RETRY = 1;
  localparam int DISCONNECT = 2;
  localparam int MASTER_ABORT = 3;
  localparam int TARGET_ABORT = 4;

  logic [31:0] ad_out = '0;
  logic ad_oe = 0;
  logic [3:0] cbe_out = '0;
  logic cbe_oe = 0;
  logic par_out = 0;
  logic par_oe = 0;
  logic frame_out = 1;
  logic frame_oe = 0;
  logic irdy_out = 1;
  logic irdy_oe = 0;

  assign ad = ad_oe ? ad_out : 'z;
  assign cbe_n = cbe_oe ? cbe_out : 'z;
  assign par = par_oe ? par_out : 'z;
  assign frame_n = frame_oe ? frame_out : 'z;
  assign irdy_n = irdy_oe ? irdy_out : 'z;
  assign drives = {irdy_oe, frame_oe, par_oe, cbe_oe, ad_oe};

  initial req_n = 1;

  // settings for the next attempt
  bit use_grant = 1;
  bit bad_address_parity = 0;
  int bad_data_phase = -1;
  int irdy_wait[int];
  int first_irdy_delay = 0;
  bit vary_enables = 0;
  // after a write, keep REQ# and the bus and start the next attempt in the
  // clock after the last data phase (fast back-to-back)
  bit back_to_back = 0;
  bit bus_held = 0;

  // results
  int errors = 0;
  int devsel_clocks = 0;
  int retries = 0;
  int disconnects = 0;
  int perr_seen = 0;
  int last_result;
  longint done_edges[$];
  longint stop_edge;
  longint address_edge;
  int target_waits = 0;

  // samples at each edge
  longint edge_number = 0;
  logic [31:0] s_ad;
  logic [3:0] s_cbe;
  logic s_par;
  logic s_frame;
  logic s_irdy;
  logic s_trdy;
  logic s_devsel;
  logic s_stop;
  logic s_perr;
  logic s_gnt;
  bit expected_par [longint];
  bit expected_perr [longint];
  event sampled;

  function automatic void fail(string message);
    errors++;
    if (errors < 20) begin
      $display("%t master: ERROR %s", $realtime, message);
    end
  endfunction

  function automatic bit parity(bit [31:0] value, bit [3:0] enables);
    return ^{value, enables};
  endfunction

  always @(posedge clk) begin
    edge_number++;
    s_ad = ad;
    s_cbe = cbe_n;
    s_par = par;
    s_frame = frame_n;
    s_irdy = irdy_n;
    s_trdy = trdy_n;
    s_devsel = devsel_n;
    s_stop = stop_n;
    s_perr = perr_n;
    s_gnt = gnt_n;
    if (expected_par.exists(edge_number)) begin
      if (s_par !== expected_par[edge_number]) begin
        fail($sformatf("read data parity: PAR %b, expected %b", s_par, expected_par[edge_number]));
      end
      expected_par.delete(edge_number);
    end
    if (expected_perr.exists(edge_number)) begin
      if (expected_perr[edge_number] && s_perr !== 1'b0) begin
        fail("no PERR# two clocks after a data phase with bad parity");
      end
      if (!expected_perr[edge_number] && s_perr !== 1'b1) begin
        fail("PERR# after a data phase with good parity");
      end
      if (s_perr === 1'b0) begin
        perr_seen++;
      end
      expected_perr.delete(edge_number);
    end
    -> sampled;
  end

  task automatic next_edge();
    @(sampled);
  endtask

  task automatic drive_point();
    #(DRIVE_NS * 1ns);
  endtask

  task automatic idle(int clocks);
    repeat (clocks) next_edge();
  endtask

  function automatic void release_bus();
    ad_oe = 0;
    cbe_oe = 0;
    par_oe = 0;
    frame_oe = 0;
    irdy_oe = 0;
    req_n = 1;
  endfunction

  // One transaction from arbitration to its end
  task automatic attempt(
    input  bit [31:0] address,
    input  bit [3:0] command,
    input  int phases,
    input  bit [31:0] write_data[$],
    input  bit [3:0] enables,
    output int transferred,
    output bit [31:0] read_data[$]
  );
    bit write;
    bit frame_released;
    bit devsel_seen;
    bit stop_seen;
    int clocks;
    int phase;
    int waits;
    bit bad;
    bit [31:0] driven;
    bit ready_held;
    logic [31:0] held_ad;
    bit held_stop;
    int target_idle;

    write = command[0];
    transferred = 0;
    read_data.delete();
    done_edges.delete();
    stop_edge = 0;
    target_waits = 0;
    last_result = DONE;

    // arbitration: grant sampled with the bus idle, unless the last write
    // kept the bus
    if (bus_held) begin
      bus_held = 0;
    end else if (use_grant) begin
      drive_point();
      req_n = 0;
      do begin
        next_edge();
      end while (!(s_gnt === 1'b0 && s_frame === 1'b1 && s_irdy === 1'b1));
    end else begin
      do begin
        next_edge();
      end while (!(s_frame === 1'b1 && s_irdy === 1'b1));
    end

    // address phase
    drive_point();
    req_n = !back_to_back;
    frame_oe = 1;
    frame_out = 0;
    ad_oe = 1;
    ad_out = address;
    cbe_oe = 1;
    cbe_out = command;
    next_edge();
    address_edge = edge_number;

    // first data phase
    drive_point();
    par_oe = 1;
    par_out = parity(address, command) ^ bad_address_parity;
    cbe_out = enables;
    phase = 0;
    bad = bad_data_phase == 0;
    if (write) begin
      driven = write_data[0];
      ad_out = driven;
    end else begin
      ad_oe = 0;
    end
    waits = first_irdy_delay;
    irdy_oe = 1;
    irdy_out = waits > 0;
    frame_released = phases == 1 && waits == 0;
    frame_out = frame_released;
    devsel_seen = 0;
    stop_seen = 0;
    clocks = 0;
    ready_held = 0;
    target_idle = 0;

    forever begin
      bit done_here;
      bit end_here;
      next_edge();
      clocks++;

      // target protocol
      if (s_devsel === 1'b0 && !devsel_seen) begin
        devsel_seen = 1;
        devsel_clocks = clocks;
      end
      if ((s_trdy === 1'b0 || s_stop === 1'b0) && s_devsel !== 1'b0) begin
        if (devsel_seen && s_stop === 1'b0) begin
          // target abort, checked below
        end else begin
          fail("TRDY# or STOP# without DEVSEL#");
        end
      end
      if (stop_seen && s_stop !== 1'b0) begin
        fail("STOP# deasserted before the end of the transaction");
      end

      // a target that was ready while IRDY# was not holds TRDY#, STOP# and read data
      if (ready_held && (s_trdy !== 1'b0 || s_stop !== held_stop || !write && s_ad !== held_ad)) begin
        fail($sformatf("TRDY# %b STOP# %b AD %08h changed during a master wait state, held %b %08h",
                       s_trdy, s_stop, s_ad, held_stop, held_ad));
      end
      ready_held = s_trdy === 1'b0 && s_irdy === 1'b1;
      held_ad = s_ad;
      held_stop = s_stop;

      // subsequent data phases within eight clocks, counted for the bench
      if (transferred > 0 && s_trdy !== 1'b0 && s_stop !== 1'b0) begin
        target_idle++;
        if (s_irdy === 1'b0) begin
          target_waits++;
        end
        if (target_idle == 8) begin
          fail("no TRDY# or STOP# within eight clocks of the last data phase");
        end
      end

      // master abort
      if (!devsel_seen && clocks >= 5) begin
        drive_point();
        ad_oe = 0;
        par_oe = 0;
        cbe_oe = 0;
        frame_out = 1;
        irdy_out = 1;
        next_edge();
        drive_point();
        frame_oe = 0;
        irdy_oe = 0;
        last_result = MASTER_ABORT;
        return;
      end

      // target abort
      if (devsel_seen && s_devsel === 1'b1 && s_stop === 1'b0) begin
        drive_point();
        ad_oe = 0;
        par_oe = 0;
        cbe_oe = 0;
        frame_out = 1;
        irdy_out = 1;
        next_edge();
        drive_point();
        frame_oe = 0;
        irdy_oe = 0;
        last_result = TARGET_ABORT;
        return;
      end

      done_here = s_irdy === 1'b0 && s_trdy === 1'b0;
      if (s_irdy === 1'b0 && (s_trdy === 1'b0 || s_stop === 1'b0)) begin
        target_idle = 0;
      end
      if (done_here) begin
        done_edges.push_back(edge_number);
        if (write) begin
          expected_perr[edge_number + 2] = bad;
        end else begin
          read_data.push_back(s_ad);
          expected_par[edge_number + 1] = parity(s_ad, s_cbe);
        end
        transferred++;
      end
      if (s_stop === 1'b0 && s_irdy === 1'b0 && s_trdy !== 1'b0 && stop_edge == 0) begin
        stop_edge = edge_number;
      end
      if (s_stop === 1'b0) begin
        stop_seen = 1;
      end
      end_here = frame_released && s_irdy === 1'b0 && (done_here || s_stop === 1'b0);

      // next clock's drive
      drive_point();
      if (write) begin
        par_out = parity(driven, enables) ^ bad;
      end else begin
        par_oe = 0;
      end
      if (end_here) begin
        irdy_out = 1;
        last_result = stop_seen ? (transferred == 0 ? RETRY : DISCONNECT) : DONE;
        bus_held = back_to_back && write;
        if (!bus_held) begin
          cbe_oe = 0;
          ad_oe = 0;
        end
        break;
      end
      if (done_here) begin
        phase++;
        bad = bad_data_phase == phase;
        if (write) begin
          driven = write_data[phase];
          ad_out = driven;
        end else if (vary_enables) begin
          cbe_out = 4'(phase);
        end
        waits = irdy_wait.exists(phase) ? irdy_wait[phase] : 0;
      end else if (s_irdy === 1'b1 && waits > 0) begin
        waits--;
      end
      irdy_out = waits > 0;
      if (!frame_released && irdy_out == 1'b0
          && (stop_seen || phase == phases - 1)) begin
        frame_released = 1;
        frame_out = 1;
      end
    end

    // sustained tri-state lines driven high for one clock
    if (!bus_held) begin
      next_edge();
      drive_point();
      par_oe = 0;
      frame_oe = 0;
      irdy_oe = 0;
    end
    if (last_result == RETRY) begin
      retries++;
    end
    if (last_result == DISCONNECT) begin
      disconnects++;
    end
  endtask

  // A whole write, resumed after each retry and disconnect
  task automatic write(
    input  bit [31:0] address,
    input  bit [31:0] data[$],
    input  bit [3:0] command,
    input  bit [3:0] enables,
    input  int max_attempts
  );
    int done_words = 0;
    int tries = 0;
    while (done_words < data.size() && tries < max_attempts) begin
      bit [31:0] rest[$];
      bit [31:0] unused[$];
      int transferred;
      rest = data[done_words:$];
      attempt(address + 32'(4 * done_words), command, rest.size(), rest, enables, transferred, unused);
      done_words += transferred;
      tries++;
      if (last_result == MASTER_ABORT || last_result == TARGET_ABORT) begin
        break;
      end
      idle(1);
    end
    if (done_words != data.size()) begin
      fail($sformatf("write at %08h: %0d of %0d words after %0d attempts", address, done_words, data.size(), tries));
    end
  endtask

  // A read repeated until it returns data
  task automatic read(
    input  bit [31:0] address,
    input  bit [3:0] command,
    input  int phases,
    output bit [31:0] data[$],
    input  int max_attempts
  );
    int tries = 0;
    bit [31:0] nothing[$];
    data.delete();
    while (tries < max_attempts) begin
      int transferred;
      attempt(address, command, phases, nothing, 4'h0, transferred, data);
      tries++;
      if (transferred != 0 || last_result == MASTER_ABORT || last_result == TARGET_ABORT) begin
        break;
      end
      idle(2);
    end
  endtask

endmodule

// External PCI target for the bridge's master, medium decode unless told
module pci_unit_target #(
  parameter real DRIVE_NS = 4.0
) (
  input  logic clk,
  inout  wire [31:0] ad,
  input  wire [3:0] cbe_n,
  inout  wire par,
  input  wire frame_n,
  input  wire irdy_n,
  inout  wire trdy_n,
  inout  wire devsel_n,
  inout  wire stop_n,
  inout  wire perr_n,
  output logic [2:0] drives
);

  localparam int END_DATA = 0;
  localparam int END_DISCONNECT = 1;
  localparam int END_RETRY = 2;
  localparam int END_ABORT = 3;

  logic [31:0] ad_out = '0;
  logic ad_oe = 0;
  logic par_out = 0;
  logic par_oe = 0;
  logic trdy_out = 1;
  logic devsel_out = 1;
  logic stop_out = 1;
  logic control_oe = 0;

  assign ad = ad_oe ? ad_out : 'z;
  assign par = par_oe ? par_out : 'z;
  assign trdy_n = control_oe ? trdy_out : 'z;
  assign devsel_n = control_oe ? devsel_out : 'z;
  assign stop_n = control_oe ? stop_out : 'z;
  assign drives = {control_oe, par_oe, ad_oe};

  // behaviour, set by the bench
  int retries_left = 0;
  // DEVSEL# comes decode_delay clocks after medium decode, so -1 is fast
  // decode and 2 subtractive
  int decode_delay = 0;
  // wait states come before every ending, retry and target abort included
  int wait_states = 0;
  bit abort_next = 0;
  bit disconnect_next = 0;
  // with early_read_data, a read drives AD from the clock after the
  // turnaround instead of from the clock of TRDY#
  bit early_read_data = 0;
  bit bad_read_parity = 0;
  // with perr_checks off, PERR# after read data is not judged (a bench
  // that drives PERR# itself)
  bit perr_checks = 1;
  bit [31:0] memory_base = 32'h8000_0000;
  // Cycles from plain_base up belong to another master than the bridge.
  // They get medium decode, no wait state and a data ending whatever the
  // settings above, and may burst.
  bit [32:0] plain_base = 33'h1_0000_0000;

  // what it saw
  typedef struct {
    bit [3:0] command;
    bit [31:0] address;
    bit [31:0] data;
    bit [3:0] enables;
  } access_t;
  access_t log[$];
  int errors = 0;
  int claimed = 0;
  int retried = 0;
  bit [31:0] space [bit [35:0]];

  longint edge_number = 0;
  logic [31:0] s_ad;
  logic [3:0] s_cbe;
  logic s_par;
  logic s_frame;
  logic s_irdy;
  logic s_perr;
  logic previous_frame = 1;
  bit expected_par [longint];
  bit expected_perr [longint];
  int perr_seen = 0;
  event sampled;

  function automatic void fail(string message);
    errors++;
    if (errors < 20) begin
      $display("%t target: ERROR %s", $realtime, message);
    end
  endfunction

  function automatic bit claims(bit [3:0] command, bit [31:0] address);
    case (command)
      4'b0010, 4'b0011: return address[31:16] == 16'h0000;
      4'b1010, 4'b1011: return 1;
      4'b0110, 4'b0111, 4'b1100, 4'b1110: return address >= memory_base;
      default: return 0;
    endcase
  endfunction

  // every memory command reads and writes one space
  function automatic bit [35:0] key(bit [3:0] command, bit [31:0] address);
    bit [2:0] kind;
    kind = command[3:1] inside {3'b001, 3'b101} ? command[3:1] : 3'b011;
    return {kind, 1'b0, address[31:2], 2'b00};
  endfunction

  always @(posedge clk) begin
    edge_number++;
    s_ad = ad;
    s_cbe = cbe_n;
    s_par = par;
    s_frame = frame_n;
    s_irdy = irdy_n;
    s_perr = perr_n;
    if (expected_par.exists(edge_number)) begin
      if (s_par !== expected_par[edge_number]) begin
        fail($sformatf("bridge PAR %b, expected %b", s_par, expected_par[edge_number]));
      end
      expected_par.delete(edge_number);
    end
    if (expected_perr.exists(edge_number)) begin
      if (perr_checks && expected_perr[edge_number] && s_perr !== 1'b0) begin
        fail("no PERR# from the bridge two clocks after read data with bad parity");
      end
      if (perr_checks && !expected_perr[edge_number] && s_perr !== 1'b1) begin
        fail("PERR# from the bridge after read data with good parity");
      end
      if (s_perr === 1'b0) begin
        perr_seen++;
      end
      expected_perr.delete(edge_number);
    end
    -> sampled;
  end

  task automatic next_edge();
    @(sampled);
  endtask

  task automatic drive_point();
    #(DRIVE_NS * 1ns);
  endtask

  // PAR one clock after each clock in which the model drives AD
  initial begin
    forever begin
      logic drove;
      logic parity;
      @(posedge clk);
      drove = ad_oe;
      parity = ^{ad, cbe_n};
      drive_point();
      par_oe = drove;
      par_out = parity ^ (drove && bad_read_parity);
    end
  end

  // Serve one cycle from the clock after its address phase. Clock c runs
  // from edge a + c to a + c + 1. DEVSEL# is driven from clock claim_at,
  // and TRDY# or STOP# from the clock in which the phase is ready.
  task automatic serve(bit [3:0] command, bit [31:0] address);
    bit write;
    bit plain;
    int claim_at;
    int waits;
    int kind;
    int ready_at;
    int clock_index;
    bit [31:0] word_address;
    access_t access;

    write = command[0];
    plain = {1'b0, address} >= plain_base;
    claim_at = plain ? 1 : 1 + decode_delay;
    waits = plain ? 0 : wait_states;
    claimed++;

    // pick the ending
    kind = END_DATA;
    if (!plain && abort_next) begin
      abort_next = 0;
      kind = END_ABORT;
    end else if (!plain && retries_left > 0) begin
      retries_left--;
      retried++;
      kind = END_RETRY;
    end else if (!plain && disconnect_next) begin
      disconnect_next = 0;
      kind = END_DISCONNECT;
    end

    // read data cannot come before the turnaround, and a target abort
    // needs a clock of DEVSEL# first
    ready_at = (write ? claim_at : (claim_at > 1 ? claim_at : 1)) + waits;
    if (kind == END_ABORT && ready_at < claim_at + 1) begin
      ready_at = claim_at + 1;
    end
    word_address = address;
    clock_index = 0;

    forever begin
      drive_point();
      if (clock_index >= claim_at) begin
        control_oe = 1;
        devsel_out = 0;
        if (!write && clock_index >= 1
            && (early_read_data || clock_index >= ready_at && kind inside {END_DATA, END_DISCONNECT})) begin
          ad_oe = 1;
          ad_out = space.exists(key(command, word_address)) ? space[key(command, word_address)] : ~word_address;
        end
      end
      trdy_out = 1;
      stop_out = 1;
      if (clock_index >= ready_at) begin
        case (kind)
          END_DATA: trdy_out = 0;
          END_DISCONNECT: begin
            trdy_out = 0;
            stop_out = 0;
          end
          END_RETRY: stop_out = 0;
          default: begin
            devsel_out = 1;
            stop_out = 0;
          end
        endcase
      end
      next_edge();
      clock_index++;

      // a phase completes with IRDY# and TRDY# or STOP#
      if (s_irdy === 1'b0 && (trdy_out == 1'b0 || stop_out == 1'b0)) begin
        if (trdy_out == 1'b0) begin
          access.command = command;
          access.address = word_address;
          access.enables = s_cbe;
          if (write) begin
            access.data = s_ad;
            space[key(command, word_address)] = s_ad;
            expected_par[edge_number + 1] = ^{s_ad, s_cbe};
          end else begin
            access.data = ad_out;
            expected_perr[edge_number + 2] = bad_read_parity;
          end
          log.push_back(access);
        end
        if (s_frame === 1'b1) begin
          break;
        end
        if (!plain) begin
          fail($sformatf("bridge cycle at %08h has more than one data phase", address));
          break;
        end
        word_address += 4;
        ready_at = clock_index + waits;
      end
    end

    // release TRDY#, DEVSEL# and STOP# after a clock high, AD at once
    drive_point();
    trdy_out = 1;
    stop_out = 1;
    devsel_out = 1;
    ad_oe = 0;
    next_edge();
    drive_point();
    control_oe = 0;
  endtask

  initial begin
    forever begin
      next_edge();
      if (s_frame === 1'b0 && previous_frame === 1'b1) begin
        bit [31:0] address;
        bit [3:0] command;
        address = s_ad;
        command = s_cbe;
        previous_frame = 0;
        if (claims(command, address)) begin
          expected_par[edge_number + 1] = ^{address, command};
          serve(command, address);
        end
      end
      previous_frame = s_frame;
    end
  end

endmodule
