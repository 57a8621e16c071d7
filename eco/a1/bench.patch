--- a/tb/kd_tb.sv
+++ b/tb/kd_tb.sv
@@ -14,6 +14,7 @@
   localparam int CLEAR_CYCLES = 512;
   localparam int LINK_TIMEOUT = 800;
   localparam int LINK_LIMIT = 520;
+  localparam int DWELL_FLOOR = 16;
 
   localparam int KIND_DATA = 0;
   localparam int KIND_FILEMARK = 1;
@@ -276,6 +277,23 @@
   realtime    link_change_time = 0.0;
   int         step_changes = 0;
 
+  // DWELL FLOOR STATE
+  localparam int FLOOR_HISTORY = 8;
+  localparam int FLOOR_CHANGES_MINIMUM = 150;
+  localparam int FLOOR_VALUE_MINIMUM = 12;
+  localparam int FLOOR_VALUES[5] = '{0, 1, 15, 16, 17};
+  localparam int FLOOR_ORDER[14] = '{0, 17, 1, 15, 16, 0, 15, 1, 17, 0, 16, 1, 15, 0};
+  bit         floor_check_on = 1'b0;
+  int         dwell_values[$];          // each value of STEP_DWELL in turn, the reset value first
+  realtime    dwell_written[$];         // when its write was sent
+  realtime    dwell_settled[$];         // when its read-back status word arrived
+  int         dwell_reads_seen = 0;
+  logic [2:0] floor_previous = 3'd0;
+  realtime    floor_times[$];
+  int         floor_dwells[$];
+  int         floor_changes = 0;
+  int         floor_value_changes[int];
+
   // TEXT VOCABULARY
   string vocabulary[$] = '{
     "the", "tape", "drive", "record", "block", "data", "of", "and", "to", "a",
@@ -1046,6 +1064,10 @@
       return;
     end
     expected = expected_status.pop_front();
+    if (floor_check_on && expected.address == ADDRESS_STEP_DWELL) begin
+      dwell_reads_seen++;
+      if (dwell_reads_seen < dwell_settled.size()) dwell_settled[dwell_reads_seen] = $realtime + 2 * period_ns;
+    end
     if (fmt_tdata[63:56] !== 8'(expected.address) || fmt_tdata[55:16] !== 40'h0 ||
         (fmt_tdata[15:0] & expected.mask) !== (expected.value & expected.mask) ||
         fmt_tkeep !== 8'hFF || fmt_tlast !== 1'b1 || fmt_tsegment !== 1'b0) begin
@@ -1214,6 +1236,10 @@
   end
 
   // SERVO SIDE MONITOR
+  function automatic int effective_dwell(int value);
+    return value < DWELL_FLOOR ? DWELL_FLOOR : value;
+  endfunction
+
   always @(posedge clk_servo) begin
     bit free;
     int difference;
@@ -1232,8 +1258,8 @@
           if (difference != 1 && difference != -1) begin
             fail($sformatf("servo_speed_step went from %0d to %0d", step_previous, servo_speed_step));
           end
-          if (!step_change_free && interval < dwell_minimum * period_ns - 2.5 * SERVO_PERIOD_NS) begin
-            fail($sformatf("servo_speed_step changed %0.1f ns after the last change, dwell %0d cycles", interval, dwell_minimum));
+          if (!step_change_free && interval < effective_dwell(dwell_minimum) * period_ns - 2.5 * SERVO_PERIOD_NS) begin
+            fail($sformatf("servo_speed_step changed %0.1f ns after the last change, dwell %0d cycles", interval, effective_dwell(dwell_minimum)));
           end
         end
         step_changes++;
@@ -1251,6 +1277,67 @@
     step_previous = servo_speed_step;
   end
 
+  // DWELL FLOOR MONITOR
+  // Smallest STEP_DWELL that may have been in force at some time in the
+  // window. A value counts from the sending of its write to the read-back
+  // of the next one.
+  function automatic int dwell_possible(realtime window_start, realtime window_end);
+    int      smallest;
+    realtime replaced;
+    smallest = 1 << 30;
+    foreach (dwell_values[j]) begin
+      replaced = (j + 1 < dwell_values.size()) ? dwell_settled[j + 1] : 1.0e15;
+      if (dwell_written[j] <= window_end && replaced >= window_start && dwell_values[j] < smallest) smallest = dwell_values[j];
+    end
+    return smallest;
+  endfunction
+
+  // A change is seen here one servo cycle after the port shows it, and up to
+  // six servo cycles after the core step changed, so the dwell that it starts
+  // is taken as the smallest value in force over the eight cycles before.
+  // Every span of changes is held to the sum of its dwells less one servo
+  // period, which for two neighbouring changes is the port interval rule.
+  always @(posedge clk_servo) begin
+    int      difference;
+    int      dwell;
+    int      dwell_sum;
+    realtime span;
+    realtime required;
+    if (floor_check_on && servo_speed_step !== floor_previous) begin
+      difference = int'(servo_speed_step) - int'(floor_previous);
+      if (difference != 1 && difference != -1) begin
+        fail($sformatf("servo_speed_step went from %0d to %0d", floor_previous, servo_speed_step));
+      end
+      dwell_sum = 0;
+      for (int back = floor_times.size() - 1; back >= 0; back--) begin
+        dwell_sum += floor_dwells[back];
+        span = $realtime - floor_times[back];
+        required = dwell_sum * period_ns - SERVO_PERIOD_NS;
+        if (span < required && back == floor_times.size() - 1) begin
+          fail($sformatf("servo_speed_step changed %0.1f ns after the change before, at least %0.1f ns expected after a dwell of %0d cycles",
+            span, required, dwell_sum));
+          break;
+        end
+        if (span < required) begin
+          fail($sformatf("servo_speed_step made %0d changes in %0.1f ns, at least %0.1f ns expected after dwells of %0d cycles in all",
+            floor_times.size() - back, span, required, dwell_sum));
+          break;
+        end
+      end
+      dwell = dwell_possible($realtime - 8 * SERVO_PERIOD_NS, $realtime);
+      if (floor_value_changes.exists(dwell)) floor_value_changes[dwell]++;
+      else floor_value_changes[dwell] = 1;
+      floor_times.push_back($realtime);
+      floor_dwells.push_back(effective_dwell(dwell));
+      if (floor_times.size() > FLOOR_HISTORY) begin
+        void'(floor_times.pop_front());
+        void'(floor_dwells.pop_front());
+      end
+      floor_changes++;
+    end
+    floor_previous = servo_speed_step;
+  end
+
   // WAITING
   task automatic wait_cycles(int count);
     repeat (count) @(posedge clk_core);
@@ -2222,6 +2309,106 @@
     finish_run(1'b0);
   endtask
 
+  // DWELL FLOOR RUN
+  task automatic floor_write(int value);
+    command(1, ADDRESS_STEP_DWELL, value);
+    command(0, ADDRESS_STEP_DWELL, 0);
+    send_commands();
+    dwell_values.push_back(value);
+    dwell_written.push_back($realtime);
+    dwell_settled.push_back(1.0e15);
+    credit_budget++;
+  endtask
+
+  task automatic wait_dwell_settled(string what);
+    int waited;
+    waited = 0;
+    while (dwell_reads_seen < dwell_values.size() - 1) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 4000) fail_now($sformatf("no read-back of STEP_DWELL %0d (%s)", dwell_values[dwell_values.size() - 1], what));
+    end
+  endtask
+
+  task automatic wait_port_step(int target, string what);
+    int waited;
+    waited = 0;
+    while (servo_speed_step !== 3'(target)) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 4000) fail_now($sformatf("servo_speed_step stays at %0d, expected %0d (%s)", servo_speed_step, target, what));
+    end
+  endtask
+
+  task automatic wait_port_below(int limit, string what);
+    int waited;
+    waited = 0;
+    while (int'(servo_speed_step) >= limit) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 4000) fail_now($sformatf("servo_speed_step stays at %0d, expected below %0d (%s)", servo_speed_step, limit, what));
+    end
+  endtask
+
+  // One word per step, so that the fill crosses the steps faster than any
+  // dwell lets the step follow, on the way up and on the way down.
+  task automatic run_dwell_floor();
+    int written;
+    int swing;
+    int fill;
+    int target;
+    power_up(1'b0);
+    dwell_values.push_back(int'(reg_step_dwell));
+    dwell_written.push_back(0.0);
+    dwell_settled.push_back(0.0);
+    floor_check_on = 1'b1;
+    command(1, ADDRESS_STEP_BASE, 1);
+    command(1, ADDRESS_STEP_SHIFT, 0);
+    command(1, ADDRESS_STEP_HYST, 0);
+    send_commands();
+    floor_write(FLOOR_ORDER[0]);
+    wait_dwell_settled("first value");
+    wait_credits_used(2000, "first value");
+
+    // swings of the fill level
+    written = 1;
+    swing = 0;
+    while (written < $size(FLOOR_ORDER)) begin
+      add_random(between(150, 300));
+      send(record_packet(KEEP_FULL, 1'b0));
+      wait_port_step(7, $sformatf("swing %0d up", swing));
+
+      // every third drain stops part way and writes nothing
+      if (swing % 3 == 2) begin
+        target = between(1, 4);
+        fill = model_words() - data_popped;
+        credit_budget = fill - target;
+        wait_port_step(target, $sformatf("swing %0d down to fill %0d", swing, target));
+      end else begin
+        release_ramp();
+        wait_port_below(5, $sformatf("swing %0d before the write", swing));
+        floor_write(FLOOR_ORDER[written]);
+        written++;
+        wait_dwell_settled($sformatf("swing %0d", swing));
+        wait_port_step(0, $sformatf("swing %0d down", swing));
+      end
+      wait_credits_used(4000, $sformatf("swing %0d", swing));
+      swing++;
+    end
+
+    // changes made
+    $display("dwell floor: %0d swings, %0d changes of servo_speed_step", swing, floor_changes);
+    foreach (FLOOR_VALUES[i]) begin
+      int count;
+      count = floor_value_changes.exists(FLOOR_VALUES[i]) ? floor_value_changes[FLOOR_VALUES[i]] : 0;
+      $display("dwell floor: %0d changes began a dwell with STEP_DWELL %0d", count, FLOOR_VALUES[i]);
+      if (count < FLOOR_VALUE_MINIMUM) fail($sformatf("only %0d step changes with STEP_DWELL %0d, at least %0d needed", count, FLOOR_VALUES[i], FLOOR_VALUE_MINIMUM));
+    end
+    if (floor_changes < FLOOR_CHANGES_MINIMUM) fail($sformatf("only %0d step changes, at least %0d needed", floor_changes, FLOOR_CHANGES_MINIMUM));
+    floor_check_on = 1'b0;
+    finish_run(1'b0);
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -2243,6 +2430,7 @@
       "schemes": run_schemes();
       "credits": run_credits();
       "registers": run_registers();
+      "dwell_floor": run_dwell_floor();
       default: fail_now($sformatf("unknown test %s", test_name));
     endcase
   end
