--- a/tests/cases/pci_bus_bad.sv
+++ b/tests/cases/pci_bus_bad.sv
@@ -4,7 +4,7 @@
 
   logic clk = 0;
   logic rst_n = 0;
-  logic [4:0] asserted = 0;
+  logic [5:0] asserted = 0;
   logic [3:0] cbe_out = 0;
   logic cbe_oe = 0;
   logic [31:0] ad_out = 0;
@@ -22,11 +22,12 @@
   wire stop_n;
   wire perr_n;
 
-  assign frame_n = asserted[4] ? 1'b0 : 1'bz;
-  assign irdy_n = asserted[3] ? 1'b0 : 1'bz;
-  assign devsel_n = asserted[2] ? 1'b0 : 1'bz;
-  assign trdy_n = asserted[1] ? 1'b0 : 1'bz;
-  assign stop_n = asserted[0] ? 1'b0 : 1'bz;
+  assign frame_n = asserted[5] ? 1'b0 : 1'bz;
+  assign irdy_n = asserted[4] ? 1'b0 : 1'bz;
+  assign devsel_n = asserted[3] ? 1'b0 : 1'bz;
+  assign trdy_n = asserted[2] ? 1'b0 : 1'bz;
+  assign stop_n = asserted[1] ? 1'b0 : 1'bz;
+  assign perr_n = asserted[0] ? 1'b0 : 1'bz;
   assign cbe_n = cbe_oe ? cbe_out : 4'bz;
   assign ad = ad_oe ? ad_out : 32'bz;
 
@@ -37,25 +38,28 @@
 
   pci_protocol_checker monitor (
     .clk(clk), .rst_n(rst_n), .ad(ad), .cbe_n(cbe_n), .frame_n(frame_n), .irdy_n(irdy_n),
-    .trdy_n(trdy_n), .devsel_n(devsel_n), .stop_n(stop_n)
+    .trdy_n(trdy_n), .devsel_n(devsel_n), .stop_n(stop_n), .perr_n(perr_n)
   );
 
   // held in reset, so that it sees no data phase
   pci_protocol_checker unused_monitor (
     .clk(clk), .rst_n(1'b0), .ad(ad), .cbe_n(cbe_n), .frame_n(frame_n), .irdy_n(irdy_n),
-    .trdy_n(trdy_n), .devsel_n(devsel_n), .stop_n(stop_n)
+    .trdy_n(trdy_n), .devsel_n(devsel_n), .stop_n(stop_n), .perr_n(perr_n)
   );
 
   always #15 clk = ~clk;
 
   // Play one sequence, a token per clock: A (address phase with the
   // command) or F, then I, D, T, S for IRDY#, DEVSEL#, TRDY#, STOP#, and
-  // '-' for a deasserted line. An empty rule means a legal sequence. The
+  // '-' for a deasserted line. A sixth place, P for PERR#, can be left off
+  // when PERR# stays deasserted. An empty rule means a legal sequence. The
   // optional data string gives AD for each clock as one hex digit repeated,
   // or '-' where nothing drives it.
   task automatic play(string name, string rule, bit [3:0] command, string clocks, string data = "");
     string fired = "";
     bit as_expected;
+    int position = 0;
+    int clock = 0;
     @(posedge clk);
     #3;
     rst_n = 0;
@@ -64,14 +68,18 @@
     rst_n = 1;
     monitor.violations.delete();
     monitor.errors = 0;
-    for (int k = 0; k + 5 <= clocks.len(); k += 6) begin
+    while (position + 5 <= clocks.len()) begin
       string token;
-      token = clocks.substr(k, k + 4);
-      asserted = {token[0] != "-", token[1] != "-", token[2] != "-", token[3] != "-", token[4] != "-"};
+      int width;
+      width = position + 5 < clocks.len() && clocks[position + 5] != " " ? 6 : 5;
+      token = {clocks.substr(position, position + width - 1), "-"};
+      asserted = {token[0] != "-", token[1] != "-", token[2] != "-", token[3] != "-", token[4] != "-", token[5] != "-"};
       cbe_oe = 1;
       cbe_out = token[0] == "A" ? command : 4'h0;
-      ad_oe = k / 6 < data.len() && data[k / 6] != "-";
-      ad_out = ad_oe ? {8{4'(data.substr(k / 6, k / 6).atohex())}} : 32'h0;
+      ad_oe = clock < data.len() && data[clock] != "-";
+      ad_out = ad_oe ? {8{4'(data.substr(clock, clock).atohex())}} : 32'h0;
+      position += width + 1;
+      clock++;
       @(posedge clk);
       #3;
     end
@@ -132,6 +140,30 @@
     play("IRDY# later than eight clocks", "latency", WRITE,
          "A---- F-D-- F-D-- F-D-- F-D-- F-D-- F-D-- F-D-- F-D-- F-D-- FIDT- -IDT- -----");
 
+    // legal PERR# sequences
+    play("PERR# two clocks after a write", "", WRITE, "A----- -I---- -ID--- -IDT-- ------ -----P ------");
+    play("PERR# two clocks after a read", "", READ, "A----- -I---- -ID--- -IDT-- ------ -----P ------");
+    play("write without PERR#", "", WRITE, "A----- -I---- -ID--- -IDT-- ------ ------ ------");
+    play("early PERR# held through k + 2", "", WRITE, "A----- -I---- -ID--- -ID--P -IDT-P -----P -----P ------");
+    play("PERR# after each burst phase", "", WRITE, "A----- FI---- FID--- FIDT-- -IDT-- -----P -----P ------");
+    play("PERR# after the second phase", "", WRITE, "A----- FI---- FID--- FIDT-- -IDT-- ------ -----P ------");
+    play("early PERR# for the second phase", "", WRITE,
+         "A----- FI---- FID--- FIDT-- -ID--- -ID--- -ID--P -IDT-P -----P -----P ------");
+
+    // one broken PERR# rule each
+    play("PERR# one clock late", "perr", WRITE, "A----- -I---- -ID--- -IDT-- ------ ------ -----P ------");
+    play("PERR# one clock late in a burst", "perr", WRITE, "A----- FI---- FID--- FIDT-- -IDT-- ------ ------ -----P ------");
+    play("PERR# one clock after the phase", "perr", WRITE, "A----- -I---- -ID--- -IDT-- -----P ------ ------ ------");
+    play("early PERR# released", "perr hold", WRITE, "A----- -I---- -ID--- -ID--P -IDT-P ------ -----P ------");
+    play("early PERR# released in a burst", "perr hold", WRITE,
+         "A----- FI---- FID--- FIDT-- -ID--- -ID--- -ID--P -IDT-P -----P ------ ------");
+    play("PERR# held one clock too long", "perr", WRITE, "A----- -I---- -ID--- -IDT-- ------ -----P -----P ------");
+    play("PERR# before the data was offered", "perr", WRITE, "A----- -I---P -ID--- -IDT-- ------ -----P ------");
+    play("PERR# after a retried write", "perr", WRITE, "A----- -I---- -ID--- -ID-S- ------ -----P ------");
+    play("early PERR# in a retried write", "perr", WRITE, "A----- -I---- -ID--- -ID--P -ID-SP ------ ------ ------");
+    play("early PERR# in a read", "perr", READ, "A----- -I---- -ID--- -ID--P -IDT-P -----P -----P ------");
+    play("PERR# on an idle bus", "perr", WRITE, "------ ------ -----P ------ ------");
+
     // a checker that saw no data phase fails
     cases++;
     if (unused_monitor.summary() == 0) begin
