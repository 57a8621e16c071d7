// History copy, distance rules and four-byte compare of one candidate way.
module kd_match_way (
  input  logic            clk,
  input  logic            advance_clk,   // clk gated by !hold
  input  logic            rst_n,
  input  logic            hold,
  input  logic            advanced,
  input  logic [9:0]      candidate,
  input  logic            candidate_valid,
  input  logic [7:0]      stage2_word,
  input  logic            stage2_write,
  input  logic [9:0]      stage3_address,
  input  logic [31:0]     write_data,
  input  logic [9:0]      limit,
  input  logic [1:0]      lane,
  input  logic [2:0]      remaining,
  input  logic [7:0][3:0] window_equal,
  input  logic [31:0]     bytes,
  output logic            usable,
  output logic [9:0]      distance,
  output logic [2:0]      length
);

  logic       stage3_valid;
  logic       stage3_read_first;
  logic       stage3_port_a_enable;
  logic       stage3_write;
  logic [9:0] stage3_candidate;
  logic [7:0] stage3_port_a_address;

  logic       stage4_valid;
  logic [9:0] stage4_distance;
  logic [1:0] stage4_shift;

  logic [3:0] stage5_forced;
  logic [3:0] stage5_compare;
  logic [1:0] stage5_shift;

  logic [31:0] first_read;
  logic [31:0] second_read;
  logic [31:0] first_captured;
  logic [31:0] second_captured;

  logic       in_range;
  logic       write_slot;
  logic [3:0] from_window;
  logic [3:0] allow;
  logic [3:0] window_row;

  logic [7:0][7:0] line;
  logic [3:0]      captured_equal;
  logic [3:0]      saved_equal;
  logic [3:0]      matched;

  // STAGE 2 READ REQUESTS
  // A first word equal to the current word is not read. Its bytes come from the
  // window, and port A may be writing that address in the same cycle.
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid         <= 1'b0;
      stage3_read_first    <= 1'b0;
      stage3_port_a_enable <= 1'b0;
      stage3_write         <= 1'b0;
    end else begin
      stage3_valid         <= candidate_valid;
      stage3_read_first    <= candidate_valid && candidate[9:2] != stage2_word;
      stage3_port_a_enable <= candidate_valid || stage2_write;
      stage3_write         <= stage2_write;
    end
  end

  always_ff @(posedge advance_clk) begin
    stage3_candidate <= candidate;
    if (stage2_write) begin
      stage3_port_a_address <= stage2_word;
    end else begin
      stage3_port_a_address <= candidate[9:2] + 8'd1;
    end
  end

  // STAGE 3 HISTORY ACCESS
  // In a write slot port A writes the current word, so no second word is read.
  kd_sram_history u_memory (
    .clk          (clk),
    .a_enable     (stage3_port_a_enable && !hold),
    .a_write      (stage3_write),
    .a_address    (stage3_port_a_address),
    .a_write_data (write_data),
    .a_read_data  (second_read),
    .b_enable     (stage3_read_first && !hold),
    .b_address    (stage3_candidate[9:2]),
    .b_read_data  (first_read)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    stage4_distance <= stage3_address - stage3_candidate;
    stage4_shift    <= stage3_candidate[1:0];
  end

  // STAGE 4 DISTANCE RULES
  // Bytes at or after the current word come from the window, not the memory.
  assign in_range   = stage4_valid && stage4_distance != 10'd0 && stage4_distance <= limit;
  assign write_slot = lane == 2'd3;

  assign window_row = window_equal[stage4_distance[2:0]];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      from_window[i] = stage4_distance <= 10'(lane) + 10'(i);
      allow[i]       = in_range
                    && i < int'(remaining)
                    && (!write_slot || int'(stage4_shift) + i < 4);
    end
  end

  always_ff @(posedge advance_clk) begin
    usable         <= in_range;
    distance       <= stage4_distance;
    stage5_shift   <= stage4_shift;
    stage5_forced  <= allow & from_window & window_row;
    stage5_compare <= allow & ~from_window;
  end

  // MEMORY CAPTURE
  always_ff @(posedge clk) begin
    first_captured  <= first_read;
    second_captured <= second_read;
  end

  // STAGE 5 COMPARE
  assign line = {second_captured, first_captured};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      captured_equal[i] = line[int'(stage5_shift) + i] == bytes[8 * i +: 8];
    end
  end

  // The capture flops load every cycle, so a stage 5 held longer than one
  // cycle uses the compare kept from its first cycle.
  always_ff @(posedge clk) begin
    if (advanced) begin
      saved_equal <= captured_equal;
    end
  end

  assign matched = stage5_forced | (stage5_compare & (advanced ? captured_equal : saved_equal));

  always_comb begin
    casez (matched)
      4'b???0: length = 3'd0;
      4'b??01: length = 3'd1;
      4'b?011: length = 3'd2;
      4'b0111: length = 3'd3;
      default: length = 3'd4;
    endcase
  end

endmodule
