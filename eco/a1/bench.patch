diff -ru a/tb/kd_tb.sv b/tb/kd_tb.sv
--- a/tb/kd_tb.sv
+++ b/tb/kd_tb.sv
@@ -14,6 +14,7 @@
   localparam int CLEAR_CYCLES = 512;
   localparam int LINK_TIMEOUT = 800;
   localparam int LINK_LIMIT = 520;
+  localparam int DWELL_FLOOR = 16;
 
   localparam int KIND_DATA = 0;
   localparam int KIND_FILEMARK = 1;
@@ -285,6 +286,39 @@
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
+  // RESET PORT STATE
+  localparam int PORT_RESETS = 6;
+  bit         port_watch = 1'b0;
+  realtime    core_edge_time = -1.0;
+  realtime    core_fall_time = -1.0;
+  longint     cut_word_cycle = -1;
+  logic [3:0] port_previous = 4'b0000;
+  int         port_toggles[4] = '{0, 0, 0, 0};   // host_tready, host_link_up, fmt_tvalid, fmt_link_up
+
+  // RESET STATUS STATE
+  localparam int STATUS_RESETS = 2;
+  bit         empty_watch = 1'b0;
+  string      empty_watch_what = "";
+  realtime    empty_watch_start = 0.0;
+  realtime    empty_rise_time = 0.0;
+
   // TEXT VOCABULARY
   string vocabulary[$] = '{
     "the", "tape", "drive", "record", "block", "data", "of", "and", "to", "a",
@@ -1081,6 +1115,10 @@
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
@@ -1094,6 +1132,14 @@
     if (fmt_link_up !== 1'b1) fail("fmt_tvalid while fmt_link_up is low");
     if (outstanding == 0) fail($sformatf("word without a credit, type %0d", fmt_ttype));
     else outstanding--;
+    if (cycle == cut_word_cycle) begin
+      if (fmt_ttype !== 2'd0 || fmt_tdata !== 64'd0 || fmt_tkeep !== 8'd0 || fmt_tlast !== 1'b0 || fmt_tsegment !== 1'b0) begin
+        fail($sformatf("word at the edge after the reset fall is %s type %0d, expected a cleared data word",
+          word_text(fmt_tdata, fmt_tkeep, fmt_tlast, fmt_tsegment), fmt_ttype));
+      end
+      $display("reset ports: word at the edge after the reset fall is cleared: %s", word_text(fmt_tdata, fmt_tkeep, fmt_tlast, fmt_tsegment));
+      return;
+    end
     case (fmt_ttype)
       2'd0: check_data_word();
       2'd1: check_index_word();
@@ -1249,6 +1295,10 @@
   end
 
   // SERVO SIDE MONITOR
+  function automatic int effective_dwell(int value);
+    return value < DWELL_FLOOR ? DWELL_FLOOR : value;
+  endfunction
+
   always @(posedge clk_servo) begin
     bit free;
     int difference;
@@ -1267,8 +1317,8 @@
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
@@ -1286,6 +1336,130 @@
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
+  // RESET PORT MONITOR
+  always @(posedge clk_core) core_edge_time = $realtime;
+  always @(negedge rst_core_n) core_fall_time = $realtime;
+
+  function automatic logic [3:0] port_controls();
+    return {fmt_link_up, fmt_tvalid, host_link_up, host_tready};
+  endfunction
+
+  function automatic string port_name(int index);
+    case (index)
+      0: return "host_tready";
+      1: return "host_link_up";
+      2: return "fmt_tvalid";
+      default: return "fmt_link_up";
+    endcase
+  endfunction
+
+  // The port controls come from flops, so a change is allowed only in the
+  // time step of a clk_core rising edge. The links may differ only inside
+  // that time step, so they are compared again one step later.
+  always @(host_tready or host_link_up or fmt_tvalid or fmt_link_up) begin
+    logic [3:0] controls;
+    controls = port_controls();
+    if (port_watch) begin
+      for (int i = 0; i < 4; i++) begin
+        if (controls[i] !== port_previous[i]) begin
+          port_toggles[i]++;
+          if (clk_core !== 1'b1 || $realtime - core_edge_time > 0.0005) begin
+            fail($sformatf("%s changed to %b %0.3f ns after the last clk_core rising edge and %0.3f ns after the last fall of rst_core_n",
+              port_name(i), controls[i], $realtime - core_edge_time, $realtime - core_fall_time));
+          end
+        end
+      end
+      if (host_link_up !== fmt_link_up) begin
+        fork
+          begin
+            #0.001;
+            if (host_link_up !== fmt_link_up) begin
+              fail($sformatf("host_link_up %b and fmt_link_up %b differ between clock edges", host_link_up, fmt_link_up));
+            end
+          end
+        join_none
+      end
+    end
+    port_previous = controls;
+  end
+
+  // RESET STATUS MONITOR
+  // While the watch is open, staging must show empty on servo_status[1]. It
+  // closes at the first beat taken, since no word can be written before one.
+  always @(servo_status or empty_watch) begin
+    if (empty_watch && servo_status[1] !== 1'b1) begin
+      fail($sformatf("servo_status[1] is %b, staging must show empty from %0.1f ns (%s)",
+        servo_status[1], empty_watch_start, empty_watch_what));
+    end
+  end
+
+  always @(posedge clk_core) begin
+    if (empty_watch && host_tvalid === 1'b1 && host_tready === 1'b1) empty_watch = 1'b0;
+  end
+
+  always @(posedge servo_status[1]) empty_rise_time = $realtime;
+
   // WAITING
   task automatic wait_cycles(int count);
     repeat (count) @(posedge clk_core);
@@ -2272,6 +2446,307 @@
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
+  // RESET PORTS RUN
+  // Returns just after the rising edge of a cycle with fmt_tvalid high (kind
+  // 0), with host_tready high (kind 1) or of any cycle.
+  task automatic wait_port_cycle(int kind);
+    int waited;
+    waited = 0;
+    forever begin
+      @(posedge clk_core);
+      #0.001;
+      if (kind == 0 && fmt_tvalid === 1'b1) return;
+      if (kind == 1 && host_tready === 1'b1) return;
+      if (kind > 1) return;
+      waited++;
+      if (waited > 400) fail_now($sformatf("no cycle with %s high", kind == 0 ? "fmt_tvalid" : "host_tready"));
+    end
+  endtask
+
+  task automatic check_ports_in_reset(real fraction);
+    @(posedge clk_core);
+    #0.001;
+    if (port_controls() !== 4'b0000) begin
+      fail($sformatf("port controls %b (fmt_link_up, fmt_tvalid, host_link_up, host_tready) after the first clk_core edge, rst_core_n fell at %0.2f of the cycle",
+        port_controls(), fraction));
+    end
+    while (rst_core_n === 1'b0) begin
+      @(posedge clk_core);
+      #0.001;
+      if (port_controls() !== 4'b0000) fail($sformatf("port controls %b in reset", port_controls()));
+    end
+  endtask
+
+  task automatic run_reset_ports();
+    test_mode = 1'b1;
+    scan_en = 1'b0;
+    power_up(1'b0);
+    reset_ports_rounds();
+    finish_run(1'b0);
+  endtask
+
+  task automatic reset_ports_rounds();
+    longint release_cycle;
+    real    fraction;
+    int     toggles[4];
+    credit_always = 1'b1;
+    port_watch = 1'b1;
+    add_random(3000);
+    send(record_packet(KEEP_FULL, 1'b0));
+
+    // resets in mid-record, each at its own point of the cycle
+    for (int i = 0; i < PORT_RESETS; i++) begin
+      wait_mid_record(3000, 0, $sformatf("port reset %0d", i));
+      toggles = port_toggles;
+      wait_cycles(390 + int'(jitter(21)));
+      if (port_toggles[0] == toggles[0] || port_toggles[2] == toggles[2]) begin
+        fail($sformatf("host_tready toggled %0d and fmt_tvalid %0d times before port reset %0d",
+          port_toggles[0] - toggles[0], port_toggles[2] - toggles[2], i));
+      end
+      if (host_link_up !== 1'b1 || fmt_link_up !== 1'b1) fail($sformatf("link down before port reset %0d", i));
+      wait_port_cycle(i % 3);
+      fraction = 0.02 + 0.96 * (real'(i) + real'(jitter(1000)) / 1000.0) / real'(PORT_RESETS);
+      #(fraction * period_ns - 0.001);
+
+      // In test_mode the pin clears the word registers at once, while
+      // fmt_tvalid holds to the next edge. That word must arrive cleared,
+      // and its dataset is dropped when fmt_link_up falls at the same edge.
+      if (fmt_tvalid === 1'b1) cut_word_cycle = cycle + 1;
+      fork
+        core_reset_pulse(RESET_CYCLES + int'(jitter(12)), release_cycle);
+        check_ports_in_reset(fraction);
+      join
+      wait_link_up(release_cycle, $sformatf("port reset %0d", i));
+      credit_noise = 1'b0;
+      $display("reset ports: reset %0d at %0.2f of the cycle", i, fraction);
+    end
+    wait_drained(40000, "after the port resets");
+    port_watch = 1'b0;
+  endtask
+
+  // RESET STATUS RUN
+  task automatic watch_staging_empty(realtime start, string what);
+    wait_until_time(start);
+    empty_watch_start = start;
+    empty_watch_what = what;
+    empty_watch = 1'b1;
+  endtask
+
+  // The servo domain leaves reset well before the core, so its status
+  // follows a core that is still held in reset.
+  task automatic power_up_servo_first();
+    longint release_cycle;
+    model = new(MODEL_WAYS);
+    model.reset();
+    decoder = new();
+    decoder.reset();
+    decoder_errors_seen = decoder.errors;
+    reset_shadow();
+    rst_core_n = 1'b0;
+    rst_servo_n = 1'b0;
+
+    // The host waits until the check below, since a link that a random
+    // start state shows up at time 0 counts as a loss, after which the host
+    // writes its configuration again as soon as the link is up.
+    host_enable = 1'b0;
+    step_jump_open++;
+    wait_cycles(5);
+    monitor_on = 1'b1;
+    repeat (5) @(posedge clk_servo);
+    servo_monitor_on = 1'b1;
+    repeat (RESET_CYCLES + int'(jitter(8))) @(posedge clk_servo);
+    #(real'(jitter(2000)) / 100.0);
+    rst_servo_n = 1'b1;
+    servo_release_time = $realtime;
+    watch_staging_empty(servo_release_time + 8 * SERVO_PERIOD_NS + 0.001, "servo domain out of reset, core in reset");
+    repeat (20 + int'(jitter(20))) @(posedge clk_servo);
+    #(real'(jitter(1000)) / 100.0);
+    rst_core_n = 1'b1;
+    release_cycle = cycle;
+    step_jump_open--;
+    step_jump_until = $realtime + 600.0;
+    wait_link_up(release_cycle, "power-up, servo domain first");
+    $display("reset status: power-up, servo_status[1] rose %0.1f ns after rst_servo_n, bound %0.1f ns",
+      empty_rise_time - servo_release_time, 8 * SERVO_PERIOD_NS);
+    wait_cycles(100);
+    if (!empty_watch) fail("staging watch closed before any beat was sent");
+    host_enable = 1'b1;
+  endtask
+
+  task automatic run_reset_status();
+    power_up_servo_first();
+    reset_status_rounds();
+    finish_run(1'b0);
+  endtask
+
+  // Both runs in one, to stay within the bench's number of runs: the status
+  // through core resets in functional mode, then the port controls through
+  // resets in test_mode. test_mode changes with both resets high and settled,
+  // where the reset bypass gives the same values.
+  task automatic run_reset_faults();
+    power_up_servo_first();
+    reset_status_rounds();
+    test_mode = 1'b1;
+    wait_cycles(10);
+    reset_ports_rounds();
+    finish_run(1'b0);
+  endtask
+
+  task automatic reset_status_rounds();
+    longint  release_cycle;
+    longint  words_before;
+    realtime fall_time;
+    int      cycles;
+    words_before = data_words_seen + index_words_seen + status_words_seen;
+
+    for (int round = 0; round < STATUS_RESETS; round++) begin
+      // words held in staging, one segment closed
+      credit_always = 1'b0;
+      command(1, ADDRESS_CONTROL, 2);
+      send_commands();
+      for (int i = 0; i < 5; i++) begin
+        add_any(between(200, 900));
+        send(record_packet(KEEP_FULL, 1'b0));
+      end
+      command(1, ADDRESS_CONTROL, 3);
+      send_commands();
+      add_random(between(100, 400));
+      send(record_packet(KEEP_FULL, 1'b0));
+      wait_host_idle(20000, $sformatf("records before status reset %0d", round));
+      if (empty_watch) fail("staging watch still open after the records were taken");
+      wait_cycles(100);
+      check_servo_status(4'b0010, 4'b0000, $sformatf("words in staging before status reset %0d", round));
+      if (data_words_seen + index_words_seen + status_words_seen != words_before) fail("words left without credits");
+
+      // core reset alone, host held back until after the link is up
+      host_enable = 1'b0;
+      cycles = round == 0 ? 30 + int'(jitter(31)) : 60 + int'(jitter(31));
+      @(posedge clk_core);
+      #((0.05 + 0.9 * real'(jitter(1000)) / 1000.0) * period_ns);
+      fall_time = $realtime;
+      fork
+        core_reset_pulse(cycles, release_cycle);
+        watch_staging_empty(fall_time + 4 * period_ns + 4 * SERVO_PERIOD_NS + 0.001, $sformatf("core reset %0d of %0d cycles", round, cycles));
+      join
+      wait_link_up(release_cycle, $sformatf("status reset %0d", round));
+      credit_noise = 1'b0;
+      $display("reset status: reset %0d of %0d cycles, servo_status[1] rose %0.1f ns after the fall of rst_core_n, bound %0.1f ns",
+        round, cycles, empty_rise_time - fall_time, 4 * period_ns + 4 * SERVO_PERIOD_NS);
+      wait_cycles(100 + int'(jitter(100)));
+      if (!empty_watch) fail("staging watch closed before the host sent again");
+      host_enable = 1'b1;
+
+      // resent records fill staging again
+      wait_host_idle(20000, $sformatf("resend after status reset %0d", round));
+      wait_cycles(100);
+      check_servo_status(4'b0010, 4'b0000, $sformatf("words in staging after status reset %0d", round));
+      release_ramp();
+      wait_drained(40000, $sformatf("after status reset %0d", round));
+      wait_credits_used(2000, $sformatf("after status reset %0d", round));
+      words_before = data_words_seen + index_words_seen + status_words_seen;
+    end
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -2293,6 +2768,10 @@
       "schemes": run_schemes();
       "credits": run_credits();
       "registers": run_registers();
+      "dwell_floor": run_dwell_floor();
+      "reset_ports": run_reset_ports();
+      "reset_status": run_reset_status();
+      "reset_faults": run_reset_faults();
       default: fail_now($sformatf("unknown test %s", test_name));
     endcase
   end
