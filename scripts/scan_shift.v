`timescale 1ns/1ps
module scan_shift_bench;

  localparam integer CHAINS = 8;
  localparam integer SERVO_CHAIN = 7;
  localparam integer MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 40.0;

  // SHIFT MODE
  reg        clk_core = 1'b1;
  reg        clk_servo = 1'b1;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  wire        host_tready;
  wire        host_link_up;
  wire        fmt_tvalid;
  wire [63:0] fmt_tdata;
  wire [7:0]  fmt_tkeep;
  wire        fmt_tlast;
  wire [1:0]  fmt_ttype;
  wire        fmt_tsegment;
  wire        fmt_link_up;
  wire [2:0]  servo_speed_step;
  wire [3:0]  servo_status;

  kediri_dce dut (
    .clk_core         (clk_core),
    .clk_servo        (clk_servo),
    .rst_core_n       (1'b1),
    .rst_servo_n      (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .host_tvalid      (1'b0),
    .host_tready      (host_tready),
    .host_link_up     (host_link_up),
    .host_tdata       (32'h0),
    .host_tkeep       (4'h0),
    .host_tlast       (1'b0),
    .host_ttype       (2'd0),
    .fmt_tvalid       (fmt_tvalid),
    .fmt_tdata        (fmt_tdata),
    .fmt_tkeep        (fmt_tkeep),
    .fmt_tlast        (fmt_tlast),
    .fmt_ttype        (fmt_ttype),
    .fmt_tsegment     (fmt_tsegment),
    .fmt_link_up      (fmt_link_up),
    .fmt_credit       (1'b0),
    .servo_speed_step (servo_speed_step),
    .servo_status     (servo_status)
  );

  // Both clocks start high, so the first event of each is a falling edge that
  // sets up the first bit. The servo clock runs 7 ns behind the core clock.
  always #(PERIOD_NS / 2.0) clk_core = !clk_core;

  initial begin
    #7.0;
    forever #(PERIOD_NS / 2.0) clk_servo = !clk_servo;
  end

  // SETTINGS
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer segment;
  integer cycles;
  integer seed;
  integer finished;
  integer chain_index;
  integer value;
  reg [8*16-1:0] option;

  initial begin
    cycles = 0;
    segment = 0;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("segment=%d", segment));
    void'($value$plusargs("seed=%d", seed));
    for (chain_index = 0; chain_index < CHAINS; chain_index = chain_index + 1) begin
      length[chain_index] = 0;
      invert[chain_index] = 0;
      $sformat(option, "length%0d=%%d", chain_index);
      if ($value$plusargs(option, value)) begin
        length[chain_index] = value;
      end
      $sformat(option, "invert%0d=%%d", chain_index);
      if ($value$plusargs(option, value)) begin
        invert[chain_index] = value;
      end
    end
    if (cycles <= 0 || cycles > MAX_CYCLES || segment <= 0) begin
      $display("SHIFT ERROR: cycles %0d and segment %0d are out of range", cycles, segment);
      $finish;
    end
  end

  // CHAINS
  // Each chain gets a walking one, a walking zero and then random bits, one
  // segment each. What leaves scan_out at falling edge k must be what entered
  // at falling edge k - length, and the first length bits are the flops'
  // unknown start state.
  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_chain
      wire clock = chain == SERVO_CHAIN ? clk_servo : clk_core;
      reg  sent [0:MAX_CYCLES-1];
      reg  [31:0] random_state;
      reg  bit_in;
      reg  observed;
      reg  expected;
      integer cycle = 0;
      integer compared = 0;
      integer wrong = 0;
      integer unknown = 0;
      integer first_miss = -1;

      initial begin
        #1;
        random_state = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
        if (random_state == 0) begin
          random_state = 1;
        end
      end

      always @(negedge clock) begin
        if (cycle < cycles) begin
          observed = scan_out[chain];
          if (cycle >= length[chain]) begin
            expected = sent[cycle - length[chain]] ^ (invert[chain] != 0);
            compared = compared + 1;
            if (observed !== 1'b0 && observed !== 1'b1) begin
              unknown = unknown + 1;
            end else if (observed !== expected) begin
              wrong = wrong + 1;
            end
            if (observed !== expected && first_miss < 0) begin
              first_miss = cycle;
              $display("chain %0d: first miss at cycle %0d, expected %b, got %b", chain, cycle, expected, observed);
            end
          end

          if (cycle < segment) begin
            bit_in = cycle == 0;
          end else if (cycle < 2 * segment) begin
            bit_in = cycle != segment;
          end else begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            bit_in = random_state[0];
          end
          sent[cycle] = bit_in;
          scan_in[chain] = bit_in;
          cycle = cycle + 1;

          if (cycle == cycles) begin
            $display("chain %0d: %0d bits compared, %0d wrong, %0d unknown", chain, compared, wrong, unknown);
            finished = finished + 1;
          end
        end
      end
    end
  endgenerate

  // END
  initial begin
    finished = 0;
    wait (finished == CHAINS);
    $display("SHIFT DONE");
    $finish;
  end

  initial begin
    #((MAX_CYCLES + 16) * PERIOD_NS);
    $display("SHIFT ERROR: watchdog expired with %0d of %0d chains done", finished, CHAINS);
    $finish;
  end

endmodule

// The Liberty view describes the clock gate by a state table, which the
// derived models leave out. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
