// Bad PCI bus sequences for the protocol checker

module pci_bus_bad;

  logic clk = 0;
  logic rst_n = 0;
  logic [5:0] asserted = 0;
  logic [3:0] cbe_out = 0;
  logic cbe_oe = 0;
  logic [31:0] ad_out = 0;
  logic ad_oe = 0;
  int mismatches = 0;
  int cases = 0;

  wire [31:0] ad;
  wire [3:0] cbe_n;
  wire par;
  wire frame_n;
  wire irdy_n;
  wire trdy_n;
  wire devsel_n;
  wire stop_n;
  wire perr_n;

  assign frame_n = asserted[5] ? 1'b0 : 1'bz;
  assign irdy_n = asserted[4] ? 1'b0 : 1'bz;
  assign devsel_n = asserted[3] ? 1'b0 : 1'bz;
  assign trdy_n = asserted[2] ? 1'b0 : 1'bz;
  assign stop_n = asserted[1] ? 1'b0 : 1'bz;
  assign perr_n = asserted[0] ? 1'b0 : 1'bz;
  assign cbe_n = cbe_oe ? cbe_out : 4'bz;
  assign ad = ad_oe ? ad_out : 32'bz;

  pci_bus bus (
    .ad(ad), .cbe_n(cbe_n), .par(par), .frame_n(frame_n), .irdy_n(irdy_n),
    .trdy_n(trdy_n), .devsel_n(devsel_n), .stop_n(stop_n), .perr_n(perr_n)
  );

  pci_protocol_checker monitor (
    .clk(clk), .rst_n(rst_n), .ad(ad), .cbe_n(cbe_n), .frame_n(frame_n), .irdy_n(irdy_n),
    .trdy_n(trdy_n), .devsel_n(devsel_n), .stop_n(stop_n), .perr_n(perr_n)
  );

  // held in reset, so that it sees no data phase
  pci_protocol_checker unused_monitor (
    .clk(clk), .rst_n(1'b0), .ad(ad), .cbe_n(cbe_n), .frame_n(frame_n), .irdy_n(irdy_n),
    .trdy_n(trdy_n), .devsel_n(devsel_n), .stop_n(stop_n), .perr_n(perr_n)
  );

  always #15 clk = ~clk;

  // Play one sequence, a token per clock: A (address phase with the
  // command) or F, then I, D, T, S for IRDY#, DEVSEL#, TRDY#, STOP#, and
  // '-' for a deasserted line. A sixth place, P for PERR#, can be left off
  // when PERR# stays deasserted. An empty rule means a legal sequence. The
  // optional data string gives AD for each clock as one hex digit repeated,
  // or '-' where nothing drives it.
  task automatic play(string name, string rule, bit [3:0] command, string clocks, string data = "");
    string fired = "";
    bit as_expected;
    int position = 0;
    int clock = 0;
    @(posedge clk);
    #3;
    rst_n = 0;
    @(posedge clk);
    #3;
    rst_n = 1;
    monitor.violations.delete();
    monitor.errors = 0;
    while (position + 5 <= clocks.len()) begin
      string token;
      int width;
      width = position + 5 < clocks.len() && clocks[position + 5] != " " ? 6 : 5;
      token = {clocks.substr(position, position + width - 1), "-"};
      asserted = {token[0] != "-", token[1] != "-", token[2] != "-", token[3] != "-", token[4] != "-", token[5] != "-"};
      cbe_oe = 1;
      cbe_out = token[0] == "A" ? command : 4'h0;
      ad_oe = clock < data.len() && data[clock] != "-";
      ad_out = ad_oe ? {8{4'(data.substr(clock, clock).atohex())}} : 32'h0;
      position += width + 1;
      clock++;
      @(posedge clk);
      #3;
    end
    asserted = 0;
    cbe_oe = 0;
    ad_oe = 0;
    repeat (3) @(posedge clk);
    foreach (monitor.violations[r])
      fired = {fired, " ", r};
    if (rule == "")
      as_expected = monitor.violations.size() == 0;
    else
      as_expected = monitor.violations.size() == 1 && monitor.violations.exists(rule);
    cases++;
    if (!as_expected)
      mismatches++;
    $display("%-34s expects %-15s fired:%s  %s", name, rule == "" ? "nothing" : rule, fired == "" ? " nothing" : fired,
             as_expected ? "ok" : "MISMATCH");
  endtask

  localparam bit [3:0] READ = 4'b0110;
  localparam bit [3:0] WRITE = 4'b0111;

  initial begin

    // legal sequences
    play("read burst with a master wait", "", READ, "A---- FI--- FID-- FIDT- F-D-- FID-- FIDT- -IDT- -----");
    play("write retried", "", WRITE, "A---- FI--- FID-S -ID-S -----");
    play("disconnect with data", "", WRITE, "A---- FI--- FIDTS -ID-S -----");
    play("target abort", "", WRITE, "A---- FI--- FID-- FI--S -I--S -----");
    play("master abort", "", READ, "A---- -I--- -I--- -I--- -I--- -I--- -----");
    play("fast back-to-back", "", WRITE, "A---- -I--- -ID-- -IDT- A---- -I--- -ID-- -IDT- -----");
    play("STOP# during a master wait", "", WRITE, "A---- FI--- FID-- FIDT- F-D-S -ID-S -----");
    play("read phases on consecutive clocks", "", READ, "A---- FI--- FIDT- FIDT- FIDT- -IDT- -----", "0-1234-");
    play("read data held in a master wait", "", READ, "A---- FI--- FIDT- F-DT- F-DT- FIDT- -IDT- -----", "0-12223-");
    play("STOP# on the eighth clock", "", READ,
         "A---- FI--- FIDT- FID-- FID-- FID-- FID-- FID-- FID-- FID-- FID-S -ID-S -----", "0-1222222222-");

    // one broken rule each
    play("TRDY# dropped during a master wait", "hold", READ, "A---- FI--- FID-- FIDT- F-DT- FID-- FIDT- -IDT- -----");
    play("TRDY# without DEVSEL#", "select", WRITE, "A---- -I--- -I-T- -----");
    play("DEVSEL# after the last data phase", "release", WRITE, "A---- -I--- -ID-- -IDT- --D-- -----");
    play("DEVSEL# dropped without STOP#", "devsel", WRITE, "A---- FI--- FID-- FI--- FIDT- -IDT- -----");
    play("DEVSEL# on an idle bus", "idle", WRITE, "----- --D-- -----");
    play("IRDY# at the address phase", "address", WRITE, "AI--- FI--- FID-- FIDT- -IDT- -----");
    play("DEVSEL# after subtractive decode", "decode", WRITE, "A---- FI--- FI--- FI--- FI--- FI--- FID-- FIDT- -IDT- -----");
    play("TRDY# in the read turnaround", "turnaround", READ, "A---- -IDT- -----");
    play("STOP# dropped before the end", "stop", WRITE, "A---- FI--- FID-S -ID-- -IDT- -----");
    play("FRAME# dropped without IRDY#", "frame", WRITE, "A---- F---- -----");
    play("IRDY# dropped before completion", "irdy", WRITE, "A---- FI--- FID-- F-D-- FIDT- -IDT- -----");
    play("IRDY# kept after the last phase", "master release", WRITE, "A---- -I--- -ID-- -IDT- -I--- -----");
    play("FRAME# kept with IRDY# after STOP#", "master stop", WRITE, "A---- FI--- FID-S FID-S -ID-S -----");
    play("master abort before decode ends", "master abort", WRITE, "A---- -I--- -----");
    play("read data changed in a master wait", "read data hold", READ,
         "A---- FI--- FIDT- F-DT- F-DT- FIDT- -IDT- -----", "0-12233-");
    play("STOP# after the eighth clock", "target latency", READ,
         "A---- FI--- FIDT- FID-- FID-- FID-- FID-- FID-- FID-- FID-- FID-- FID-S -ID-S -----", "0-12222222222-");
    play("IRDY# later than eight clocks", "latency", WRITE,
         "A---- F-D-- F-D-- F-D-- F-D-- F-D-- F-D-- F-D-- F-D-- F-D-- FIDT- -IDT- -----");

    // legal PERR# sequences
    play("PERR# two clocks after a write", "", WRITE, "A----- -I---- -ID--- -IDT-- ------ -----P ------");
    play("PERR# two clocks after a read", "", READ, "A----- -I---- -ID--- -IDT-- ------ -----P ------");
    play("write without PERR#", "", WRITE, "A----- -I---- -ID--- -IDT-- ------ ------ ------");
    play("early PERR# held through k + 2", "", WRITE, "A----- -I---- -ID--- -ID--P -IDT-P -----P -----P ------");
    play("PERR# after each burst phase", "", WRITE, "A----- FI---- FID--- FIDT-- -IDT-- -----P -----P ------");
    play("PERR# after the second phase", "", WRITE, "A----- FI---- FID--- FIDT-- -IDT-- ------ -----P ------");
    play("early PERR# for the second phase", "", WRITE,
         "A----- FI---- FID--- FIDT-- -ID--- -ID--- -ID--P -IDT-P -----P -----P ------");

    // one broken PERR# rule each
    play("PERR# one clock late", "perr", WRITE, "A----- -I---- -ID--- -IDT-- ------ ------ -----P ------");
    play("PERR# one clock late in a burst", "perr", WRITE, "A----- FI---- FID--- FIDT-- -IDT-- ------ ------ -----P ------");
    play("PERR# one clock after the phase", "perr", WRITE, "A----- -I---- -ID--- -IDT-- -----P ------ ------ ------");
    play("early PERR# released", "perr hold", WRITE, "A----- -I---- -ID--- -ID--P -IDT-P ------ -----P ------");
    play("early PERR# released in a burst", "perr hold", WRITE,
         "A----- FI---- FID--- FIDT-- -ID--- -ID--- -ID--P -IDT-P -----P ------ ------");
    play("PERR# held one clock too long", "perr", WRITE, "A----- -I---- -ID--- -IDT-- ------ -----P -----P ------");
    play("PERR# before the data was offered", "perr", WRITE, "A----- -I---P -ID--- -IDT-- ------ -----P ------");
    play("PERR# after a retried write", "perr", WRITE, "A----- -I---- -ID--- -ID-S- ------ -----P ------");
    play("early PERR# in a retried write", "perr", WRITE, "A----- -I---- -ID--- -ID--P -ID-SP ------ ------ ------");
    play("early PERR# in a read", "perr", READ, "A----- -I---- -ID--- -ID--P -IDT-P -----P -----P ------");
    play("PERR# on an idle bus", "perr", WRITE, "------ ------ -----P ------ ------");

    // a checker that saw no data phase fails
    cases++;
    if (unused_monitor.summary() == 0) begin
      mismatches++;
      $display("checker without a data phase passed  MISMATCH");
    end

    $display("pci_bus_bad: %0d of %0d cases as expected", cases - mismatches, cases);
    if (mismatches != 0)
      $error("pci_bus_bad: %0d cases not as expected", mismatches);
    $finish;
  end

endmodule
