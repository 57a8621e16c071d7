// Clock gate cell as the proofs see it, always open.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
