  // RESET AND MODE
  // The unit's reset comes from its own copy of the internal reset flop, which
  // follows the reset pin by three clk_core edges at both ends, so it is low
  // for as many cycles as the pin.
  localparam int RESET_CYCLES = 8;

  logic       previous_rst_n = 1'b0;
  logic [3:0] low_cycles = 4'd0;

  always @(posedge clk) begin
    previous_rst_n <= rst_n;
    low_cycles     <= rst_n ? 4'd0 : (low_cycles < RESET_CYCLES ? low_cycles + 4'd1 : low_cycles);
  end

  always @* begin
    if (rst_n && !previous_rst_n) begin
      assume (low_cycles >= RESET_CYCLES);
    end
    assume (!scan_en);  // functional mode
  end
