`timescale 1ns/1ps
module xcheck_bench;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real SERVO_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_BEATS = 4096;
  localparam int CREDIT_WINDOW = 48;
  localparam int REPORT_LIMIT = 12;
  localparam int CORE_RESET_CYCLE = 2500;
  localparam int SERVO_RESET_CYCLE = 4000;

  logic        clk_core = 1'b0;
  logic        clk_servo = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_servo_n = 1'b0;
  logic        host_tvalid = 1'b0;
  logic [31:0] host_tdata = 'x;
  logic [3:0]  host_tkeep = 'x;
  logic        host_tlast = 1'bx;
  logic [1:0]  host_ttype = 'x;
  logic        fmt_credit = 1'b0;

  logic        host_tready;
  logic        host_link_up;
  logic        fmt_tvalid;
  logic [63:0] fmt_tdata;
  logic [7:0]  fmt_tkeep;
  logic        fmt_tlast;
  logic [1:0]  fmt_ttype;
  logic        fmt_tsegment;
  logic        fmt_link_up;
  logic [2:0]  servo_speed_step;
  logic [3:0]  servo_status;
  logic [7:0]  scan_out;

  kediri_dce dut (
    .clk_core         (clk_core),
    .clk_servo        (clk_servo),
    .rst_core_n       (rst_core_n),
    .rst_servo_n      (rst_servo_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .host_tvalid      (host_tvalid),
    .host_tready      (host_tready),
    .host_link_up     (host_link_up),
    .host_tdata       (host_tdata),
    .host_tkeep       (host_tkeep),
    .host_tlast       (host_tlast),
    .host_ttype       (host_ttype),
    .fmt_tvalid       (fmt_tvalid),
    .fmt_tdata        (fmt_tdata),
    .fmt_tkeep        (fmt_tkeep),
    .fmt_tlast        (fmt_tlast),
    .fmt_ttype        (fmt_ttype),
    .fmt_tsegment     (fmt_tsegment),
    .fmt_link_up      (fmt_link_up),
    .fmt_credit       (fmt_credit),
    .servo_speed_step (servo_speed_step),
    .servo_status     (servo_status)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;

  initial begin
    #3.1;
    forever #(SERVO_PERIOD_NS / 2.0) clk_servo = !clk_servo;
  end

  // SETTINGS
  int seed = 1;
  int run_cycles = 6000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
  end

  // PACKETS
  // Every beat of the run is built ahead: commands, data records of both
  // kinds, a file mark and a reserved beat.
  logic [31:0] beat_data [MAX_BEATS];
  logic [3:0]  beat_keep [MAX_BEATS];
  logic        beat_last [MAX_BEATS];
  logic [1:0]  beat_type [MAX_BEATS];
  int          beat_count = 0;

  function automatic void add_beat(logic [1:0] kind, logic [31:0] data, logic [3:0] keep, logic last);
    if (beat_count < MAX_BEATS) begin
      beat_data[beat_count] = data;
      beat_keep[beat_count] = keep;
      beat_last[beat_count] = last;
      beat_type[beat_count] = kind;
      beat_count++;
    end
  endfunction

  function automatic void add_command(logic write, logic [7:0] address, logic [15:0] data, logic last);
    add_beat(2'd2, {write, 7'h00, address, data}, 4'hf, last);
  endfunction

  function automatic void add_record(int bytes, bit compressible);
    logic [31:0] data;
    logic [3:0]  keep;
    int          left;
    left = bytes;
    if (bytes == 0) begin
      add_beat(2'd0, $urandom, 4'h0, 1'b1);
    end
    while (left > 0) begin
      keep = 4'($urandom);
      if ($urandom_range(3) != 0) begin
        keep = 4'hf;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (compressible) begin
          data[8*lane +: 8] = 8'h41 + 8'($urandom_range(3));
        end else begin
          data[8*lane +: 8] = 8'($urandom);
        end
        if (keep[lane] && left > 0) begin
          left--;
        end else begin
          keep[lane] = 1'b0;
        end
      end
      add_beat(2'd0, data, keep, left == 0);
    end
  endfunction

  initial begin
    #1;
    add_command(1'b1, 8'h01, 16'h0003, 1'b0);
    add_command(1'b0, 8'h00, 16'h0000, 1'b0);
    add_command(1'b0, 8'h08, 16'h0000, 1'b1);
    for (int record = 0; record < 8; record++) begin
      add_record($urandom_range(300), record % 2 == 0);
    end
    add_beat(2'd1, $urandom, 4'hf, 1'b1);
    add_beat(2'd3, $urandom, 4'hf, 1'b1);
    add_command(1'b1, 8'h01, 16'h0002, 1'b0);
    add_command(1'b1, 8'h02, 16'h0010, 1'b0);
    add_command(1'b1, 8'h03, 16'h0002, 1'b1);
    add_record(0, 1'b1);
    for (int record = 0; record < 10; record++) begin
      add_record($urandom_range(300), record % 3 != 0);
    end
    add_command(1'b0, 8'h09, 16'h0000, 1'b0);
    add_command(1'b0, 8'h0c, 16'h0000, 1'b0);
    add_command(1'b0, 8'h08, 16'h0000, 1'b1);
    add_beat(2'd1, $urandom, 4'hf, 1'b1);
  end

  // RESETS
  // Both resets start asserted and each is released after its minimum length
  // in its own clock. Later each is asserted once more alone, mid-traffic.
  int  core_cycle = 0;
  bit  core_checking = 1'b0;
  bit  servo_checking = 1'b0;
  int  beat_index = 0;
  int  packet_start = 0;
  int  beats_taken = 0;

  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic servo_reset();
    @(negedge clk_servo);
    rst_servo_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_servo);
    rst_servo_n = 1'b1;
  endtask

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk_servo);
        rst_servo_n = 1'b1;
        servo_checking = 1'b1;
      end
    join
    wait (core_cycle == CORE_RESET_CYCLE);
    $display("XCHECK core reset alone at cycle %0d, beat %0d of %0d", core_cycle, beat_index, beat_count);
    core_reset();
    wait (core_cycle == SERVO_RESET_CYCLE);
    $display("XCHECK servo reset alone at cycle %0d, beat %0d of %0d", core_cycle, beat_index, beat_count);
    servo_reset();
  end

  // HOST
  // A record cut by a core reset is sent again from its first beat once the
  // link is back up, as the host does when host_link_up falls.
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (host_tvalid === 1'b1 && host_tready === 1'b1) begin
      beats_taken++;
      if (beat_last[beat_index]) begin
        packet_start = beat_index + 1;
      end
      beat_index++;
    end
    if (host_link_up !== 1'b1) begin
      beat_index = packet_start;
    end

    if (host_link_up === 1'b1 && beat_index < beat_count && (host_tvalid || $urandom_range(7) != 0)) begin
      host_tvalid <= 1'b1;
      host_tdata  <= beat_data[beat_index];
      host_tkeep  <= beat_keep[beat_index];
      host_tlast  <= beat_last[beat_index];
      host_ttype  <= beat_type[beat_index];
    end else begin
      host_tvalid <= 1'b0;
      host_tdata  <= 'x;
      host_tkeep  <= 'x;
      host_tlast  <= 1'bx;
      host_ttype  <= 'x;
    end
  end

  // FORMATTER
  int granted = 0;
  int received = 0;
  int words = 0;
  int words_of_type [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    if (fmt_tvalid === 1'b1) begin
      received++;
      words++;
      if (!$isunknown(fmt_ttype)) begin
        words_of_type[fmt_ttype]++;
      end
    end
    if (fmt_credit && fmt_link_up === 1'b1) begin
      granted++;
    end
    if (fmt_link_up !== 1'b1) begin
      granted = 0;
      received = 0;
    end
    fmt_credit <= fmt_link_up === 1'b1 && granted - received < CREDIT_WINDOW && $urandom_range(3) != 0;
  end

  // CHECKS
  int core_edges = 0;
  int servo_edges = 0;
  int unknown = 0;

  task automatic report(string name, string value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("XCHECK unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge clk_core) begin
    if (core_checking) begin
      core_edges++;
      if ($isunknown(host_tready))  report("host_tready", $sformatf("%b", host_tready));
      if ($isunknown(host_link_up)) report("host_link_up", $sformatf("%b", host_link_up));
      if ($isunknown(fmt_tvalid))   report("fmt_tvalid", $sformatf("%b", fmt_tvalid));
      if ($isunknown(fmt_tlast))    report("fmt_tlast", $sformatf("%b", fmt_tlast));
      if ($isunknown(fmt_ttype))    report("fmt_ttype", $sformatf("%b", fmt_ttype));
      if ($isunknown(fmt_tsegment)) report("fmt_tsegment", $sformatf("%b", fmt_tsegment));
      if ($isunknown(fmt_link_up))  report("fmt_link_up", $sformatf("%b", fmt_link_up));
      if ($isunknown(scan_out))     report("scan_out", $sformatf("%b", scan_out));
      if (fmt_tvalid === 1'b1 && $isunknown(fmt_tdata)) report("fmt_tdata", $sformatf("%b", fmt_tdata));
      if (fmt_tvalid === 1'b1 && $isunknown(fmt_tkeep)) report("fmt_tkeep", $sformatf("%b", fmt_tkeep));
    end
  end

  always @(posedge clk_servo) begin
    if (servo_checking) begin
      servo_edges++;
      if ($isunknown(servo_speed_step)) report("servo_speed_step", $sformatf("%b", servo_speed_step));
      if ($isunknown(servo_status))     report("servo_status", $sformatf("%b", servo_status));
    end
  end

  // END
  initial begin
    wait (core_cycle == run_cycles);
    $display("XCHECK words out: %0d data, %0d index, %0d status", words_of_type[0], words_of_type[1], words_of_type[2]);
    $display("XCHECK %0d core edges, %0d servo edges, %0d of %0d beats sent in %0d handshakes, %0d words out, %0d unknown",
             core_edges, servo_edges, beat_index, beat_count, beats_taken, words, unknown);
    $finish;
  end

endmodule
