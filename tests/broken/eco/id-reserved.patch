--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -29,7 +29,7 @@
   // identify the build, with L from the latency formula
   localparam logic [3:0] REVISION = 4'd1;
   localparam int LATENCY = 8640 + N_STAGES + 2 + 237 + 95 * N_STAGES;
-  localparam logic [31:0] ID_VALUE = {2'd0, 14'(LATENCY), 8'd0, REVISION, 4'(N_STAGES)};
+  localparam logic [31:0] ID_VALUE = {2'd0, 14'(LATENCY), 8'd1, REVISION, 4'(N_STAGES)};
 
   logic        psel_q;
   logic        penable_q;
