// Reset synchronizer with clocked assertion and release.
module kd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_clear,
  output logic rst_int_n
);

  logic sample1;
  logic sample2;
  logic internal_n;

  // Both edges of the reset are taken by plain flops, so port controls cleared
  // through their D inputs never change between clock edges.
  always_ff @(posedge clk) begin
    sample1    <= rst_n;
    sample2    <= sample1;
    internal_n <= sample2;
  end

  // BYPASS IN TEST MODE
  assign port_clear = test_mode ? !rst_n : !sample2;
  assign rst_int_n  = test_mode ? rst_n : internal_n;

endmodule
