deliberate test bug: the processor port writes its word in the cycle that
belongs to the fill port, so the word lands in the neighbouring bank

--- a/build/eco_perr/src/rtl/bufmgr.sv
+++ b/build/eco_perr/src/rtl/bufmgr.sv
@@ -1124,5 +1124,5 @@
   logic [3:0] cpu_pci_bytes;
 
-  assign cpu_fire = cpu_valid & (cpu_word[1:0] == owned_cpu);
+  assign cpu_fire = cpu_valid & (cpu_word[1:0] == owned_fill);
   assign pb_ready = running & (~cpu_valid | cpu_fire);
   assign cpu_pci_bytes = cpu_lookup[4*pb_word+:4];
