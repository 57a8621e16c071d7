// Return-to-idle property of one state register of up to eight bits.
module fsm_return #(
  parameter logic [255:0] USED = '0,  // bit c set for every code c that a state uses
  parameter logic [7:0]   IDLE = '0
) (
  input logic       clk,
  input logic       active,
  input logic [7:0] state
);

  logic       checked = 1'b0;
  logic       was_active;
  logic [7:0] previous;

  always_ff @(posedge clk) begin
    checked    <= 1'b1;
    was_active <= active;
    previous   <= state;
  end

  // Every other register of the unit starts from any value, so one step
  // covers every state that an upset can leave behind.
  always_comb begin
    if (checked && was_active) begin
      if (USED[previous]) begin
        stays_used: assert (USED[state]);
      end else begin
        returns_idle: assert (state == IDLE);
      end
    end
  end

endmodule
