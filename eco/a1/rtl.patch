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
diff -ru a/rtl/kd_egress.sv b/rtl/kd_egress.sv
--- a/rtl/kd_egress.sv
+++ b/rtl/kd_egress.sv
@@ -167,16 +167,12 @@
   end
 
   // PORT CONTROL
-  // The reset synchronizer clears these through their D inputs one cycle
-  // before the rest of the domain, so they change only on a clock edge.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      fmt_tvalid  <= 1'b0;
-      fmt_link_up <= 1'b0;
-    end else begin
-      fmt_tvalid  <= send && !port_clear;
-      fmt_link_up <= link_up && !port_clear;
-    end
+  // No asynchronous clear: in test_mode the unit's reset is the pin itself.
+  // port_clear clears these through their D inputs, so they change only on
+  // a clock edge.
+  always_ff @(posedge clk) begin
+    fmt_tvalid  <= send && !port_clear;
+    fmt_link_up <= link_up && !port_clear;
   end
 
 endmodule
diff -ru a/rtl/kd_servo_if.sv b/rtl/kd_servo_if.sv
--- a/rtl/kd_servo_if.sv
+++ b/rtl/kd_servo_if.sv
@@ -24,14 +24,19 @@
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
-      step_gray    <= 3'b000;
-      status_level <= 4'b0000;
+      step_gray <= 3'b000;
     end else begin
-      step_gray    <= speed_step ^ {1'b0, speed_step[2:1]};
-      status_level <= {passthrough_active, frozen, staging_empty, link_up};
+      step_gray <= speed_step ^ {1'b0, speed_step[2:1]};
     end
   end
 
+  // The status register has no reset of its own. The levels that it copies
+  // hold their reset values while the core is in reset (staging empty, the
+  // others 0), so it takes them one clk_core cycle later.
+  always_ff @(posedge clk_core) begin
+    status_level <= {passthrough_active, frozen, staging_empty, link_up};
+  end
+
   // SYNCHRONIZERS
   logic [2:0] step_sampled;
   logic [3:0] status_sampled;
