// Local copy of the internal reset flop, one per large unit of a domain.
module kd_reset_local (
  input  logic clk,
  input  logic rst_n,
  input  logic release_n,   // second stage of the domain's synchronizer
  input  logic test_mode,
  output logic rst_int_n
);

  logic internal_n;

  // Every copy samples the same stage, so synthesis would merge them into one
  // flop again. The keep attribute holds one flop per unit.
  (* keep *)
  always_ff @(posedge clk) begin
    internal_n <= release_n;
  end

  // BYPASS IN TEST MODE
  assign rst_int_n = test_mode ? rst_n : internal_n;

endmodule
