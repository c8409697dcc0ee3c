--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -92,7 +92,7 @@
   assign select_ctrl = aligned && word == WORD_CTRL;
   assign select_levels = aligned && word == WORD_LEVELS;
   assign select_status = aligned && word == WORD_STATUS;
-  assign select_id = aligned && word == WORD_ID;
+  assign select_id = word == WORD_ID;
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_select
     assign select_clip[i] = aligned && word == WORD_CLIP_FIRST + 6'(i);
