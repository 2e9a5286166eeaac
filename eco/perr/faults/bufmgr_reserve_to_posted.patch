deliberate test bug: a new posted line is assembled in the buffer line
that is kept for copy-backs

--- a/build/eco_perr/src/rtl/bufmgr.sv
+++ b/build/eco_perr/src/rtl/bufmgr.sv
@@ -526,5 +526,5 @@
       cur_done <= 1'b0;
       cur_line <= head_line;
-      cur_buf <= free_line;
+      cur_buf <= reserve_line;
       cur_mask <= '0;
     end else if (close_line) begin
