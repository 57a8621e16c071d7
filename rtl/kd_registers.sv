// Configuration and status registers, reached through in-band commands.
module kd_registers
  import kd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMANDS
  input  logic        command_valid,
  output logic        command_ready,
  input  logic        command_write,
  input  logic [7:0]  command_address,
  input  logic [15:0] command_data,

  // STATUS WORDS
  output logic        status_valid,
  input  logic        status_ready,
  output logic [7:0]  status_address,
  output logic [15:0] status_data,

  // CONFIGURATION
  output logic        control_flush,
  output logic        control_passthrough,
  output logic [10:0] step_base,
  output logic [3:0]  step_shift,
  output logic [10:0] step_hyst,
  output logic [15:0] step_dwell,

  // EVENTS AND LEVELS
  input  logic [2:0]  bytes_taken,
  input  logic        reserved_beat,
  input  logic        word_written,
  input  logic        record_done,
  input  logic [11:0] fill,
  input  logic [1:0]  segment_busy,
  input  logic        passthrough_active,
  input  logic [2:0]  speed_step,
  input  logic        frozen
);

  logic accept;
  logic write_accept;
  logic read_accept;

  assign command_ready = !status_valid;
  assign accept        = command_valid && command_ready;
  assign write_accept  = accept && command_write;
  assign read_accept   = accept && !command_write;

  // CONFIGURATION REGISTERS
  logic config_clk;

  // The gate is also open during reset, so that a simulator which starts with
  // the reset already low still loads the nonzero reset values.
  kd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_flush       <= 1'b1;
      control_passthrough <= 1'b1;
      step_base           <= 11'h080;
      step_shift          <= 4'd7;
      step_hyst           <= 11'h020;
      step_dwell          <= 16'h0100;
    end else begin
      if (command_address == REG_CONTROL) begin
        control_flush       <= command_data[0];
        control_passthrough <= command_data[1];
      end

      if (command_address == REG_STEP_BASE) begin
        step_base <= command_data[10:0];
      end

      // Shifts above 10 are stored as 10, so they also read back as 10.
      if (command_address == REG_STEP_SHIFT) begin
        step_shift <= command_data[3:0] > 4'd10 ? 4'd10 : command_data[3:0];
      end

      if (command_address == REG_STEP_HYST) begin
        step_hyst <= command_data[10:0];
      end

      if (command_address == REG_STEP_DWELL) begin
        step_dwell <= command_data;
      end
    end
  end

  // COUNTERS
  logic        records_clk;
  logic        bytes_clk;
  logic        words_clk;
  logic        reserved_clk;
  logic [15:0] records;
  logic [15:0] bytes_in;
  logic [15:0] words_out;
  logic [15:0] reserved_beats;

  kd_clock_gate u_records_gate (
    .clk         (clk),
    .enable      (record_done),
    .test_enable (scan_en),
    .gated_clk   (records_clk)
  );

  kd_clock_gate u_bytes_gate (
    .clk         (clk),
    .enable      (bytes_taken != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (bytes_clk)
  );

  kd_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (word_written),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  kd_clock_gate u_reserved_gate (
    .clk         (clk),
    .enable      (reserved_beat),
    .test_enable (scan_en),
    .gated_clk   (reserved_clk)
  );

  always_ff @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= 16'h0000;
    end else begin
      records <= records + 16'h0001;
    end
  end

  always_ff @(posedge bytes_clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_in <= 16'h0000;
    end else begin
      bytes_in <= bytes_in + {13'h0000, bytes_taken};
    end
  end

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_out <= 16'h0000;
    end else begin
      words_out <= words_out + 16'h0001;
    end
  end

  always_ff @(posedge reserved_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_beats <= 16'h0000;
    end else begin
      reserved_beats <= reserved_beats + 16'h0001;
    end
  end

  // RESERVED TYPE SEEN
  logic reserved_seen;

  // A reserved beat in the cycle of a STATUS read keeps the flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_seen <= 1'b0;
    end else if (reserved_beat) begin
      reserved_seen <= 1'b1;
    end else if (read_accept && command_address == REG_STATUS) begin
      reserved_seen <= 1'b0;
    end
  end

  // READ DATA
  logic [15:0] read_data;

  always_comb begin
    case (command_address)
      REG_ID:             read_data = ID_VALUE;
      REG_CONTROL:        read_data = {14'h0000, control_passthrough, control_flush};
      REG_STEP_BASE:      read_data = {5'h00, step_base};
      REG_STEP_SHIFT:     read_data = {12'h000, step_shift};
      REG_STEP_HYST:      read_data = {5'h00, step_hyst};
      REG_STEP_DWELL:     read_data = step_dwell;
      REG_STATUS:         read_data = {8'h00, frozen, speed_step, passthrough_active, reserved_seen, segment_busy};
      REG_RECORDS:        read_data = records;
      REG_BYTES_IN:       read_data = bytes_in;
      REG_WORDS_OUT:      read_data = words_out;
      REG_FILL:           read_data = {4'h0, fill};
      REG_RESERVED_BEATS: read_data = reserved_beats;
      default:            read_data = 16'h0000;
    endcase
  end

  // STATUS WORD
  logic status_clk;

  kd_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_address <= 8'h00;
      status_data    <= 16'h0000;
    end else begin
      status_address <= command_address;
      status_data    <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else if (read_accept) begin
      status_valid <= 1'b1;
    end else if (status_ready) begin
      status_valid <= 1'b0;
    end
  end

endmodule
