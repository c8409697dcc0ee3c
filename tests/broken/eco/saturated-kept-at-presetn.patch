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
@@ -51,6 +52,8 @@
   logic        mapped;
 
   logic [3:0]  status;
+  logic        saturated;
+  logic        saturated_rst_n;
   logic [7:0]  clip_count [COUNTERS];
   logic [COUNTERS-1:0] saturating;
   logic        saturated_event;
@@ -120,9 +123,21 @@
     if (!apb_rst_n) begin
       status <= 4'd0;
     end else if (write_start && select_status) begin
-      status <= (status & ~pwdata_q[3:0]) | {saturated_event, events[9:7]};
+      status <= {1'b0, (status[2:0] & ~pwdata_q[2:0]) | events[9:7]};
     end else begin
-      status <= status | {saturated_event, events[9:7]};
+      status <= {1'b0, status[2:0] | events[9:7]};
+    end
+  end
+
+  assign saturated_rst_n = apb_rst_n | core_rst_n;
+
+  always_ff @(posedge apb_clk or negedge saturated_rst_n) begin
+    if (!saturated_rst_n) begin
+      saturated <= 1'b0;
+    end else if (write_start && select_status) begin
+      saturated <= (saturated & ~pwdata_q[3]) | saturated_event;
+    end else begin
+      saturated <= saturated | saturated_event;
     end
   end
 
@@ -166,7 +181,7 @@
       read_value = levels;
     end
     if (select_status) begin
-      read_value = {28'd0, status};
+      read_value = {28'd0, saturated, status[2:0]};
     end
     if (select_id) begin
       read_value = ID_VALUE;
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
