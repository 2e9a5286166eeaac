diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -31,7 +31,7 @@
   output logic [31:0] cfg_addr
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5A48_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5A48_0002;
   localparam logic [27:0] TIMING_RESET = 28'h522_5322;
   localparam logic [11:0] REFRESH_RESET = 12'h409;
 
@@ -138,6 +138,13 @@
     if (select[SEL_REFRESH]) begin
       read_next[11:0] = refresh;
     end
+
+    // The ID's two low bits win over every other select. With the select
+    // one-hot this changes nothing, and it is the form in which the ID
+    // change was made in metal.
+    if (select[SEL_ID]) begin
+      read_next[1:0] = ID_VALUE[1:0];
+    end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/pci_master.sv b/rtl/pci_master.sv
--- a/rtl/pci_master.sv
+++ b/rtl/pci_master.sv
@@ -46,7 +46,8 @@
   output logic irdy_n,
   output logic irdy_drive,
   output logic data_check,
-  output logic own_address
+  output logic own_address,
+  output logic perr_window
 );
 
   typedef enum logic [2:0] {
@@ -251,6 +252,10 @@
   assign done_pending = state_q == M_DONE;
   assign own_address = state_q == M_DATA && clocks_q == 3'd0;
 
+  // The target of a write asserts PERR# two clocks after the data phase,
+  // the clock in which the master stands in M_TURN
+  assign perr_window = state_q == M_TURN && write && !retry_q && !error_q;
+
   always_comb begin
     done_msg = '0;
     done_msg.kind = IN_MASTER_DONE;
diff -ruN a/rtl/zillah_core.sv b/rtl/zillah_core.sv
--- a/rtl/zillah_core.sv
+++ b/rtl/zillah_core.sv
@@ -712,6 +712,8 @@
   in_msg_t pci_master_msg;
   logic pci_master_pending;
   logic pci_master_own_address;
+  logic pci_master_perr_window;
+  logic pci_target_perr;
   logic pci_bridge_req;
   logic pci_bridge_gnt;
   logic [1:0] pci_gnt_n_next;
@@ -724,7 +726,8 @@
 
   // Parity checks and events of both units
   assign pci_data_check = pci_target_check || pci_master_check;
-  assign pci_evt_parity = pci_target_parity || pci_data_parity_error;
+  assign pci_target_perr = pci_master_perr_window && !pci_perr_n_in;
+  assign pci_evt_parity = pci_target_parity || pci_data_parity_error || pci_target_perr;
 
   pci_io u_pci_io (
     .clk(pci_clk),
@@ -866,7 +869,8 @@
     .irdy_n(pci_master_irdy_n),
     .irdy_drive(pci_master_irdy_drive),
     .data_check(pci_master_check),
-    .own_address(pci_master_own_address)
+    .own_address(pci_master_own_address),
+    .perr_window(pci_master_perr_window)
   );
 
   pci_arbiter u_pci_arbiter (
