--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -15,7 +15,8 @@
   output logic        apb_pslverr,
   output logic        ctrl_enable,
   output logic [31:0] levels,
-  input  logic [9:0]  events
+  input  logic [9:0]  events,
+  input  logic        core_rst_n
 );
 
   localparam logic [31:0] LEVELS_RESET = 32'h8000_0200;
@@ -55,6 +56,7 @@
   logic [COUNTERS-1:0] saturating;
   logic        saturated_event;
   logic [31:0] read_value;
+  logic [3:0]  core_up;
 
   // register the pins
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
@@ -126,6 +128,15 @@
     end
   end
 
+  // ID only once the compute side is out of reset
+  always_ff @(posedge apb_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_up <= 4'd0;
+    end else begin
+      core_up <= {core_up[2:0], 1'b1};
+    end
+  end
+
   // clip counters, absent stages read 0
   for (genvar i = 0; i < COUNTERS; i++) begin : g_clip
     if (i == 0 || i == COUNTERS - 1 || i <= N_STAGES) begin : g_present
@@ -169,7 +180,7 @@
       read_value = {28'd0, status};
     end
     if (select_id) begin
-      read_value = ID_VALUE;
+      read_value = core_up[3] ? ID_VALUE : 32'd0;
     end
     for (int i = 0; i < COUNTERS; i++) begin
       if (select_clip[i]) begin
--- a/rtl/calamine_pex.sv
+++ b/rtl/calamine_pex.sv
@@ -102,7 +102,8 @@
     .apb_pslverr (apb_pslverr),
     .ctrl_enable (ctrl_enable),
     .levels      (levels),
-    .events      (apb_events)
+    .events      (apb_events),
+    .core_rst_n  (rst_n_core)
   );
 
   assign events = {strobe_error, sync_error, underrun_error, output_clip, stage_clip, interp_clip};
