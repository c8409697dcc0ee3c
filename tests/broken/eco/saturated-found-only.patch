--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -148,7 +148,7 @@
   // it is left out here.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_saturating
     if (i == 0 || i == COUNTERS - 1 || i <= N_STAGES) begin : g_present
-      assign saturating[i] = events[i] && !(write_start && select_clip[i]) && clip_count[i][7:1] == 7'h7f;
+      assign saturating[i] = events[i] && !(write_start && select_clip[i]) && clip_count[i] == 8'hff;
     end else begin : g_absent
       assign saturating[i] = 1'b0;
     end
