diff --git a/rtl/pex_apb_regs.sv b/rtl/pex_apb_regs.sv
index 3c59105..be6b8a1 100644
--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -23,8 +23,14 @@ module pex_apb_regs #(
   localparam logic [5:0] WORD_CTRL = 6'h00;
   localparam logic [5:0] WORD_LEVELS = 6'h01;
   localparam logic [5:0] WORD_STATUS = 6'h02;
+  localparam logic [5:0] WORD_ID = 6'h03;
   localparam logic [5:0] WORD_CLIP_FIRST = 6'h04;
 
+  // identify the build, with L from the latency formula
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam int LATENCY = 8640 + N_STAGES + 2 + 237 + 95 * N_STAGES;
+  localparam logic [31:0] ID_VALUE = {2'd0, 14'(LATENCY), 8'd0, REVISION, 4'(N_STAGES)};
+
   logic        psel_q;
   logic        penable_q;
   logic        pwrite_q;
@@ -40,11 +46,14 @@ module pex_apb_regs #(
   logic        select_ctrl;
   logic        select_levels;
   logic        select_status;
+  logic        select_id;
   logic [COUNTERS-1:0] select_clip;
   logic        mapped;
 
-  logic [2:0]  status;
+  logic [3:0]  status;
   logic [7:0]  clip_count [COUNTERS];
+  logic [COUNTERS-1:0] saturating;
+  logic        saturated_event;
   logic [31:0] read_value;
 
   // register the pins
@@ -83,12 +92,13 @@ module pex_apb_regs #(
   assign select_ctrl = aligned && word == WORD_CTRL;
   assign select_levels = aligned && word == WORD_LEVELS;
   assign select_status = aligned && word == WORD_STATUS;
+  assign select_id = aligned && word == WORD_ID;
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_select
     assign select_clip[i] = aligned && word == WORD_CLIP_FIRST + 6'(i);
   end
 
-  assign mapped = select_ctrl | select_levels | select_status | (|select_clip);
+  assign mapped = select_ctrl | select_levels | select_status | select_id | (|select_clip);
 
   // CTRL and LEVELS
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
@@ -108,11 +118,11 @@ module pex_apb_regs #(
   // STATUS, where a new event wins over the clear
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
-      status <= 3'd0;
+      status <= 4'd0;
     end else if (write_start && select_status) begin
-      status <= (status & ~pwdata_q[2:0]) | events[9:7];
+      status <= (status & ~pwdata_q[3:0]) | {saturated_event, events[9:7]};
     end else begin
-      status <= status | events[9:7];
+      status <= status | {saturated_event, events[9:7]};
     end
   end
 
@@ -133,6 +143,19 @@ module pex_apb_regs #(
     end
   end
 
+  // set SATURATED on an event that leaves its counter at 255
+  // An event in the cycle of its counter's clear leaves the count at 1, so
+  // it is left out here.
+  for (genvar i = 0; i < COUNTERS; i++) begin : g_saturating
+    if (i == 0 || i == COUNTERS - 1 || i <= N_STAGES) begin : g_present
+      assign saturating[i] = events[i] && !(write_start && select_clip[i]) && clip_count[i][7:1] == 7'h7f;
+    end else begin : g_absent
+      assign saturating[i] = 1'b0;
+    end
+  end
+
+  assign saturated_event = |saturating;
+
   // select the read value
   always_comb begin
     read_value = 32'd0;
@@ -143,7 +166,10 @@ module pex_apb_regs #(
       read_value = levels;
     end
     if (select_status) begin
-      read_value = {29'd0, status};
+      read_value = {28'd0, status};
+    end
+    if (select_id) begin
+      read_value = ID_VALUE;
     end
     for (int i = 0; i < COUNTERS; i++) begin
       if (select_clip[i]) begin
