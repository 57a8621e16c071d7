// Servo interface: carries the speed step and status levels into clk_servo.
module kd_servo_if (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       clk_servo,
  input  logic       rst_servo_n,
  input  logic       servo_port_clear,

  // CORE LEVELS
  input  logic [2:0] speed_step,
  input  logic       link_up,
  input  logic       staging_empty,
  input  logic       frozen,
  input  logic       passthrough_active,

  // SERVO PORTS
  output logic [2:0] servo_speed_step,
  output logic [3:0] servo_status
);

  // CORE LAUNCH REGISTERS
  logic [2:0] step_gray;
  logic [3:0] status_level;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step_gray    <= 3'b000;
      status_level <= 4'b0000;
    end else begin
      step_gray    <= speed_step ^ {1'b0, speed_step[2:1]};
      status_level <= {passthrough_active, frozen, staging_empty, link_up};
    end
  end

  // SYNCHRONIZERS
  logic [2:0] step_sampled;
  logic [3:0] status_sampled;

  kd_sync #(
    .WIDTH (3)
  ) u_step_sync (
    .clk      (clk_servo),
    .rst_n    (rst_servo_n),
    .async_in (step_gray),
    .sync_out (step_sampled)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_status_sync
    kd_sync #(
      .WIDTH (1)
    ) u_status_sync (
      .clk      (clk_servo),
      .rst_n    (rst_servo_n),
      .async_in (status_level[bit_index]),
      .sync_out (status_sampled[bit_index])
    );
  end

  // TWO EQUAL SAMPLES
  logic [2:0] step_previous;
  logic [2:0] step_binary;

  always_ff @(posedge clk_servo or negedge rst_servo_n) begin
    if (!rst_servo_n) begin
      step_previous <= 3'b000;
    end else begin
      step_previous <= step_sampled;
    end
  end

  assign step_binary[2] = step_sampled[2];
  assign step_binary[1] = step_sampled[2] ^ step_sampled[1];
  assign step_binary[0] = step_sampled[2] ^ step_sampled[1] ^ step_sampled[0];

  // OUTPUT REGISTERS
  // The step register keeps its value until the same Gray code has been
  // sampled twice in a row.
  always_ff @(posedge clk_servo) begin
    if (servo_port_clear) begin
      servo_speed_step <= 3'd0;
    end else if (step_sampled == step_previous) begin
      servo_speed_step <= step_binary;
    end

    servo_status <= servo_port_clear ? 4'd0 : status_sampled;
  end

endmodule
