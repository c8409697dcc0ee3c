--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -27,7 +27,7 @@
   localparam logic [5:0] WORD_CLIP_FIRST = 6'h04;
 
   // identify the build, with L from the latency formula
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd0;
   localparam int LATENCY = 8640 + N_STAGES + 2 + 237 + 95 * N_STAGES;
   localparam logic [31:0] ID_VALUE = {2'd0, 14'(LATENCY), 8'd0, REVISION, 4'(N_STAGES)};
 
