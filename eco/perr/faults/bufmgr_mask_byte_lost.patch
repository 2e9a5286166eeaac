deliberate test bug: byte 0 of each posted word is lost when its byte
enables are merged into the line mask (cur_mask)

--- a/build/eco_perr/src/rtl/bufmgr.sv
+++ b/build/eco_perr/src/rtl/bufmgr.sv
@@ -531,5 +531,5 @@
       cur_open <= 1'b0;
     end else if (word_take) begin
-      cur_mask[4*head.addr[4:2]+:4] <= cur_mask[4*head.addr[4:2]+:4] | head.byte_en;
+      cur_mask[4*head.addr[4:2]+:4] <= cur_mask[4*head.addr[4:2]+:4] | (head.byte_en & 4'b1110);
       cur_done <= head.last | (head.addr[4:2] == 3'd7);
     end
