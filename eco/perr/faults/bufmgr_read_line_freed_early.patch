deliberate test bug: a buffer line is free once its engine user lets go,
while the read stream still holds it

--- a/build/eco_perr/src/rtl/bufmgr.sv
+++ b/build/eco_perr/src/rtl/bufmgr.sv
@@ -218,5 +218,5 @@
   end
 
-  assign free_lines = ~engine_user & ~stream_user;
+  assign free_lines = ~engine_user;
 
   // Find the lowest free line in two levels, groups of eight and then the lowest group, to keep the search shallow.
