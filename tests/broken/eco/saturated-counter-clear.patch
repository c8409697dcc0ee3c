--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -121,6 +121,8 @@
       status <= 4'd0;
     end else if (write_start && select_status) begin
       status <= (status & ~pwdata_q[3:0]) | {saturated_event, events[9:7]};
+    end else if (write_start && |select_clip) begin
+      status <= {1'b0, status[2:0] | events[9:7]};
     end else begin
       status <= status | {saturated_event, events[9:7]};
     end
