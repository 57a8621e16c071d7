`timescale 1ns/1ps
module power_window;

  real    from_ns = -1.0;
  real    to_ns = -1.0;
  string  dump_file = "";
  bit     trace = 1'b0;
  longint edges = 0;
  longint cycles = 0;
  longint held_cycles = 0;
  longint stalled_cycles = 0;
  longint credits = 0;
  longint words = 0;
  bit     in_window = 1'b0;
  bit     was_held = 1'b0;

  // WINDOW
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    trace = $test$plusargs("trace_hold");
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("POWER no window given");
      $finish;
    end
    #(from_ns);
    in_window = 1'b1;
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(1, kd_tb.dut);
    end
    #(to_ns - from_ns);
    in_window = 1'b0;
    if (dump_file != "") $dumpflush;
    $display("POWER window %0.1f to %0.1f ns, %0d cycles, %0d held, %0d with the host stalled, %0d credits, %0d words out",
      from_ns, to_ns, cycles, held_cycles, stalled_cycles, credits, words);
    $finish;
  end

  // HOLD RECORD
  // Both conditions are sampled before the edge, as the flops see them. A
  // trace line marks each cycle in which the pair starts or stops being true.
  always @(posedge kd_tb.clk_core) begin
    bit held;
    bit stalled;
    edges++;
    held = kd_tb.dut.pipe_hold === 1'b1;
    stalled = kd_tb.host_tvalid === 1'b1 && kd_tb.host_tready === 1'b0;
    if (in_window) begin
      cycles++;
      if (held) held_cycles++;
      if (stalled) stalled_cycles++;
      if (kd_tb.fmt_credit === 1'b1) credits++;
      if (kd_tb.fmt_tvalid === 1'b1) words++;
    end
    if (trace && kd_tb.fmt_credit === 1'b1)
      $display("POWER credit at %0.3f ns, edge %0d", $realtime, edges);
    if (trace && (held && stalled) != was_held)
      $display("POWER hold %0d at %0.3f ns, edge %0d", held && stalled, $realtime, edges);
    was_held = held && stalled;
  end

endmodule
