// Reset synchronizer with clocked assertion and release.
module kd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_clear,
  output logic release_n,
  output logic rst_int_n
);

  logic sample1;
  logic sample2;
  logic internal_n;

  // Both edges of the reset are taken by plain flops, so port controls cleared
  // through their D inputs never change between clock edges.
  always_ff @(posedge clk) begin
    sample1 <= rst_n;
    sample2 <= sample1;
  end

  // The local copies of this flop have the same input, and the keep
  // attribute stops synthesis from merging this one into them.
  (* keep *)
  always_ff @(posedge clk) begin
    internal_n <= sample2;
  end

  assign release_n = sample2;

  // BYPASS IN TEST MODE
  assign port_clear = test_mode ? !rst_n : !sample2;
  assign rst_int_n  = test_mode ? rst_n : internal_n;

endmodule
