--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -55,6 +55,7 @@
   logic [COUNTERS-1:0] saturating;
   logic        saturated_event;
   logic [31:0] read_value;
+  logic [3:0]  id_wait;
 
   // register the pins
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
@@ -126,6 +127,15 @@
     end
   end
 
+  // ID only once the register file has run for eight cycles
+  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      id_wait <= 4'd0;
+    end else if (!id_wait[3]) begin
+      id_wait <= id_wait + 4'd1;
+    end
+  end
+
   // clip counters, absent stages read 0
   for (genvar i = 0; i < COUNTERS; i++) begin : g_clip
     if (i == 0 || i == COUNTERS - 1 || i <= N_STAGES) begin : g_present
@@ -169,7 +179,7 @@
       read_value = {28'd0, status};
     end
     if (select_id) begin
-      read_value = ID_VALUE;
+      read_value = id_wait[3] ? ID_VALUE : 32'd0;
     end
     for (int i = 0; i < COUNTERS; i++) begin
       if (select_clip[i]) begin
