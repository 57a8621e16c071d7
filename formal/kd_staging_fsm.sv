// Segment state machines of the staging unit.
module kd_staging_fsm (
  input logic clk,
  input logic rst_n
);

  // Codes 0 to 3 are free, filling, draining and trailer, and free is idle.
  localparam logic [255:0] SEGMENT_USED = 256'b1111;
  localparam logic [7:0]   SEGMENT_IDLE = 8'd0;

  logic [7:0] segment0_state;
  logic [7:0] segment1_state;

  // The other inputs are left open and take any value in every cycle.
  kd_staging unit (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .fsm_gen_segment_0_state (segment0_state),
    .fsm_gen_segment_1_state (segment1_state)
  );

  // The segment machines have no hold, so they are checked whenever the
  // domain is out of reset.
  fsm_return #(
    .USED (SEGMENT_USED),
    .IDLE (SEGMENT_IDLE)
  ) gen_segment_0_state (
    .clk    (clk),
    .active (rst_n),
    .state  (segment0_state)
  );

  fsm_return #(
    .USED (SEGMENT_USED),
    .IDLE (SEGMENT_IDLE)
  ) gen_segment_1_state (
    .clk    (clk),
    .active (rst_n),
    .state  (segment1_state)
  );

endmodule
