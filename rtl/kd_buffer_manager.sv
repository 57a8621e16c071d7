// Buffer manager: maps the staging fill level to a tape speed step.
module kd_buffer_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] fill,
  input  logic [10:0] step_base,
  input  logic [3:0]  step_shift,
  input  logic [10:0] step_hyst,
  input  logic [15:0] step_dwell,
  output logic [2:0]  speed_step
);

  // FILL AND FILL PLUS HYSTERESIS
  logic [11:0] level;
  logic [11:0] level_margin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level        <= 12'h000;
      level_margin <= 12'h000;
    end else begin
      level        <= fill;
      level_margin <= fill + {1'b0, step_hyst};
    end
  end

  // DISTANCE ABOVE THE BASE
  logic        level_above;
  logic        margin_above;
  logic [11:0] level_excess;
  logic [11:0] margin_excess;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_above   <= 1'b0;
      margin_above  <= 1'b0;
      level_excess  <= 12'h000;
      margin_excess <= 12'h000;
    end else begin
      level_above   <= level >= {1'b0, step_base};
      margin_above  <= level_margin >= {1'b0, step_base};
      level_excess  <= level - {1'b0, step_base};
      margin_excess <= level_margin - {1'b0, step_base};
    end
  end

  // TARGET STEPS
  logic [11:0] level_steps;
  logic [11:0] margin_steps;
  logic [2:0]  level_target;
  logic [2:0]  margin_target;

  assign level_steps  = level_excess >> step_shift;
  assign margin_steps = margin_excess >> step_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_target  <= 3'd0;
      margin_target <= 3'd0;
    end else begin
      if (!level_above) begin
        level_target <= 3'd0;
      end else if (level_steps >= 12'd7) begin
        level_target <= 3'd7;
      end else begin
        level_target <= level_steps[2:0] + 3'd1;
      end

      if (!margin_above) begin
        margin_target <= 3'd0;
      end else if (margin_steps >= 12'd7) begin
        margin_target <= 3'd7;
      end else begin
        margin_target <= margin_steps[2:0] + 3'd1;
      end
    end
  end

  // STEP WITH DWELL
  logic        dwell_clk;
  logic [15:0] dwell_count;
  logic        dwell_over;
  logic        step_up;
  logic        step_down;
  logic        step_change;

  assign dwell_over  = dwell_count == 16'h0000;
  assign step_up     = level_target > speed_step;
  assign step_down   = margin_target < speed_step;
  assign step_change = dwell_over && (step_up || step_down);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      speed_step <= 3'd0;
    end else if (step_change && step_up) begin
      speed_step <= speed_step + 3'd1;
    end else if (step_change) begin
      speed_step <= speed_step - 3'd1;
    end
  end

  kd_clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      (!dwell_over || step_change),
    .test_enable (scan_en),
    .gated_clk   (dwell_clk)
  );

  // The counter reloads with one less than the dwell, so two changes are
  // exactly STEP_DWELL cycles apart at the shortest.
  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_count <= 16'h0000;
    end else if (step_change) begin
      dwell_count <= step_dwell == 16'h0000 ? 16'h0000 : step_dwell - 16'h0001;
    end else begin
      dwell_count <= dwell_count - 16'h0001;
    end
  end

endmodule
