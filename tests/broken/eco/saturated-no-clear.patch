--- a/rtl/pex_apb_regs.sv
+++ b/rtl/pex_apb_regs.sv
@@ -120,7 +120,7 @@
     if (!apb_rst_n) begin
       status <= 4'd0;
     end else if (write_start && select_status) begin
-      status <= (status & ~pwdata_q[3:0]) | {saturated_event, events[9:7]};
+      status <= (status & ~{1'b0, pwdata_q[2:0]}) | {saturated_event, events[9:7]};
     end else begin
       status <= status | {saturated_event, events[9:7]};
     end
