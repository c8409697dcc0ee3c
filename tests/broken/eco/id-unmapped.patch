--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -98,7 +98,7 @@
     assign select_clip[i] = aligned && word == WORD_CLIP_FIRST + 6'(i);
   end
 
-  assign mapped = select_ctrl | select_levels | select_status | select_id | (|select_clip);
+  assign mapped = select_ctrl | select_levels | select_status | (|select_clip);
 
   // CTRL and LEVELS
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
