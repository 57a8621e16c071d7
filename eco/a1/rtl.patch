diff -ru a/rtl/kd_buffer_manager.sv b/rtl/kd_buffer_manager.sv
--- a/rtl/kd_buffer_manager.sv
+++ b/rtl/kd_buffer_manager.sv
@@ -107,13 +107,19 @@
     .gated_clk   (dwell_clk)
   );
 
+  // A dwell below 16 cycles acts as 16, so that the servo side samples
+  // every step at least twice before the next one.
+  logic [15:0] dwell_length;
+
+  assign dwell_length = step_dwell < 16'd16 ? 16'd16 : step_dwell;
+
   // The counter reloads with one less than the dwell, so two changes are
-  // exactly STEP_DWELL cycles apart at the shortest.
+  // exactly dwell_length cycles apart at the shortest.
   always_ff @(posedge dwell_clk or negedge rst_n) begin
     if (!rst_n) begin
       dwell_count <= 16'h0000;
     end else if (step_change) begin
-      dwell_count <= step_dwell == 16'h0000 ? 16'h0000 : step_dwell - 16'h0001;
+      dwell_count <= dwell_length - 16'h0001;
     end else begin
       dwell_count <= dwell_count - 16'h0001;
     end
