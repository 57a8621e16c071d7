// Kediri-DCE: tape-drive compression engine and dataset staging buffer.
module kediri_dce #(
  parameter int WAYS = 2
) (
  input  logic        clk_core,
  input  logic        clk_servo,
  input  logic        rst_core_n,
  input  logic        rst_servo_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched by the flow, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // HOST STREAM
  input  logic        host_tvalid,
  output logic        host_tready,
  output logic        host_link_up,
  input  logic [31:0] host_tdata,
  input  logic [3:0]  host_tkeep,
  input  logic        host_tlast,
  input  logic [1:0]  host_ttype,

  // FORMATTER STREAM
  output logic        fmt_tvalid,
  output logic [63:0] fmt_tdata,
  output logic [7:0]  fmt_tkeep,
  output logic        fmt_tlast,
  output logic [1:0]  fmt_ttype,
  output logic        fmt_tsegment,
  output logic        fmt_link_up,
  input  logic        fmt_credit,

  // SERVO
  output logic [2:0]  servo_speed_step,
  output logic [3:0]  servo_status
);

  assign scan_out = 8'h00;

  // RESETS
  logic core_port_clear;
  logic core_release_n;
  logic core_rst_n;
  logic ingress_rst_n;
  logic match_rst_n;
  logic encoder_rst_n;
  logic packer_rst_n;
  logic staging_rst_n;
  logic index_rst_n;
  logic egress_rst_n;
  logic registers_rst_n;
  logic manager_rst_n;
  logic servo_port_clear;
  logic servo_rst_n;

  kd_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .port_clear (core_port_clear),
    .release_n  (core_release_n),
    .rst_int_n  (core_rst_n)
  );

  // LOCAL CORE RESETS
  // Each large unit takes its reset from its own copy of the internal reset
  // flop, so that no single net has to reach every reset pin in time.
  kd_reset_local u_ingress_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_int_n (ingress_rst_n)
  );

  kd_reset_local u_match_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_int_n (match_rst_n)
  );

  kd_reset_local u_encoder_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_int_n (encoder_rst_n)
  );

  kd_reset_local u_packer_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_int_n (packer_rst_n)
  );

  kd_reset_local u_staging_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_int_n (staging_rst_n)
  );

  kd_reset_local u_index_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_int_n (index_rst_n)
  );

  kd_reset_local u_egress_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_int_n (egress_rst_n)
  );

  kd_reset_local u_registers_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_int_n (registers_rst_n)
  );

  kd_reset_local u_manager_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_int_n (manager_rst_n)
  );

  kd_reset_sync u_servo_reset (
    .clk        (clk_servo),
    .rst_n      (rst_servo_n),
    .test_mode  (test_mode),
    .port_clear (servo_port_clear),
    .release_n  (),
    .rst_int_n  (servo_rst_n)
  );

  // PIPELINE STATE
  logic        pipe_hold;
  logic        table_ready;
  logic        mt_idle;
  logic        en_idle;
  logic        pk_idle;
  logic [1:0]  segment_busy;
  logic [11:0] fill_level;
  logic        staging_empty;

  // CONFIGURATION
  logic        control_flush;
  logic        control_passthrough;
  logic [10:0] step_base;
  logic [3:0]  step_shift;
  logic [10:0] step_hyst;
  logic [15:0] step_dwell;
  logic [2:0]  speed_step;
  logic        passthrough_active;

  // COMMANDS AND STATUS WORDS
  logic        command_valid;
  logic        command_ready;
  logic        command_write;
  logic [7:0]  command_address;
  logic [15:0] command_data;
  logic        status_valid;
  logic        status_ready;
  logic [7:0]  status_address;
  logic [15:0] status_data;
  logic [2:0]  bytes_taken;
  logic        reserved_beat;

  // INGRESS
  logic       ib_valid;
  logic       ib_ready;
  logic [7:0] ib_byte;
  logic       ib_first;
  logic       ib_last;
  logic [1:0] ib_kind;
  logic       ib_flush;

  kd_ingress u_ingress (
    .clk             (clk_core),
    .rst_n           (ingress_rst_n),
    .port_clear      (core_port_clear),
    .scan_en         (scan_en),
    .host_tvalid     (host_tvalid),
    .host_tready     (host_tready),
    .host_link_up    (host_link_up),
    .host_tdata      (host_tdata),
    .host_tkeep      (host_tkeep),
    .host_tlast      (host_tlast),
    .host_ttype      (host_ttype),
    .table_ready     (table_ready),
    .pipe_hold       (pipe_hold),
    .match_idle      (mt_idle),
    .encoder_idle    (en_idle),
    .packer_idle     (pk_idle),
    .control_flush   (control_flush),
    .ib_valid        (ib_valid),
    .ib_ready        (ib_ready),
    .ib_byte         (ib_byte),
    .ib_first        (ib_first),
    .ib_last         (ib_last),
    .ib_kind         (ib_kind),
    .ib_flush        (ib_flush),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .bytes_taken     (bytes_taken),
    .reserved_beat   (reserved_beat)
  );

  // MATCH SEARCH
  logic                 mt_valid;
  logic [7:0]           mt_byte;
  logic                 mt_first;
  logic                 mt_last;
  logic [1:0]           mt_kind;
  logic                 mt_flush;
  logic [WAYS-1:0]      mt_usable;
  logic [WAYS-1:0][9:0] mt_distance;
  logic [WAYS-1:0][2:0] mt_length;

  kd_match #(
    .WAYS (WAYS)
  ) u_match (
    .clk           (clk_core),
    .rst_n         (match_rst_n),
    .scan_en       (scan_en),
    .hold          (pipe_hold),
    .ib_valid      (ib_valid),
    .ib_ready      (ib_ready),
    .ib_byte       (ib_byte),
    .ib_first      (ib_first),
    .ib_last       (ib_last),
    .ib_kind       (ib_kind),
    .ib_flush      (ib_flush),
    .mt_valid      (mt_valid),
    .mt_byte       (mt_byte),
    .mt_first      (mt_first),
    .mt_last       (mt_last),
    .mt_kind       (mt_kind),
    .mt_flush      (mt_flush),
    .mt_pos_lookup (),
    .mt_usable     (mt_usable),
    .mt_distance   (mt_distance),
    .mt_length     (mt_length),
    .mt_idle       (mt_idle),
    .table_ready   (table_ready)
  );

  // ENCODER
  logic        sy_valid;
  logic [63:0] sy_bits;
  logic [6:0]  sy_count;
  logic        sy_record_end;
  logic [1:0]  sy_kind;
  logic        sy_flush;
  logic [23:0] sy_record_bytes;

  kd_encoder #(
    .WAYS (WAYS)
  ) u_encoder (
    .clk                (clk_core),
    .rst_n              (encoder_rst_n),
    .scan_en            (scan_en),
    .pipe_hold          (pipe_hold),
    .passthrough_enable (control_passthrough),
    .mt_valid           (mt_valid),
    .mt_byte            (mt_byte),
    .mt_first           (mt_first),
    .mt_last            (mt_last),
    .mt_kind            (mt_kind),
    .mt_flush           (mt_flush),
    .mt_usable          (mt_usable),
    .mt_distance        (mt_distance),
    .mt_length          (mt_length),
    .sy_valid           (sy_valid),
    .sy_bits            (sy_bits),
    .sy_count           (sy_count),
    .sy_record_end      (sy_record_end),
    .sy_kind            (sy_kind),
    .sy_flush           (sy_flush),
    .sy_record_bytes    (sy_record_bytes),
    .en_scheme_raw      (passthrough_active),
    .en_idle            (en_idle)
  );

  // PACKER
  logic        pk_valid;
  logic [63:0] pk_word;
  logic [7:0]  pk_keep;
  logic        pk_segment;
  logic        pk_close;
  logic        pk_current_segment;
  logic        pk_record_done;
  logic [1:0]       ix_valid;
  logic [1:0][7:0]  ix_number;
  logic [1:0][47:0] ix_entry;

  kd_packer u_packer (
    .clk                (clk_core),
    .rst_n              (packer_rst_n),
    .scan_en            (scan_en),
    .pipe_hold          (pipe_hold),
    .sy_valid           (sy_valid),
    .sy_bits            (sy_bits),
    .sy_count           (sy_count),
    .sy_record_end      (sy_record_end),
    .sy_kind            (sy_kind),
    .sy_flush           (sy_flush),
    .sy_record_bytes    (sy_record_bytes),
    .pk_valid           (pk_valid),
    .pk_word            (pk_word),
    .pk_keep            (pk_keep),
    .pk_segment         (pk_segment),
    .pk_close           (pk_close),
    .ix_valid           (ix_valid),
    .ix_number          (ix_number),
    .ix_entry           (ix_entry),
    .pk_current_segment (pk_current_segment),
    .pk_record_done     (pk_record_done),
    .pk_idle            (pk_idle)
  );

  // STAGING
  logic [1:0]       entry_write;
  logic [1:0][7:0]  entry_number;
  logic [1:0][47:0] entry_data;
  logic [1:0]  trailer_pending;
  logic [1:0]  trailer_done;
  logic        data_valid;
  logic [63:0] data_word;
  logic [7:0]  data_keep;
  logic        data_last;
  logic        data_segment;
  logic        data_pending;
  logic        data_take;

  kd_staging u_staging (
    .clk                (clk_core),
    .rst_n              (staging_rst_n),
    .scan_en            (scan_en),
    .pk_valid           (pk_valid),
    .pk_word            (pk_word),
    .pk_keep            (pk_keep),
    .pk_segment         (pk_segment),
    .pk_close           (pk_close),
    .ix_valid           (ix_valid),
    .ix_number          (ix_number),
    .ix_entry           (ix_entry),
    .pipe_hold          (pipe_hold),
    .segment_busy       (segment_busy),
    .fill_level         (fill_level),
    .staging_empty      (staging_empty),
    .entry_write        (entry_write),
    .entry_number       (entry_number),
    .entry_data         (entry_data),
    .trailer_pending    (trailer_pending),
    .trailer_done       (trailer_done),
    .data_valid         (data_valid),
    .data_word          (data_word),
    .data_keep          (data_keep),
    .data_last          (data_last),
    .data_segment       (data_segment),
    .data_pending       (data_pending),
    .data_take          (data_take)
  );

  // RECORD INDEX
  logic        index_valid;
  logic [7:0]  index_number;
  logic [47:0] index_entry;
  logic        index_last;
  logic        index_segment;
  logic        index_take;

  kd_record_index u_record_index (
    .clk             (clk_core),
    .rst_n           (index_rst_n),
    .scan_en         (scan_en),
    .entry_write     (entry_write),
    .entry_number    (entry_number),
    .entry_data      (entry_data),
    .trailer_pending (trailer_pending),
    .trailer_done    (trailer_done),
    .index_valid     (index_valid),
    .index_number    (index_number),
    .index_entry     (index_entry),
    .index_last      (index_last),
    .index_segment   (index_segment),
    .index_take      (index_take)
  );

  // EGRESS
  kd_egress u_egress (
    .clk            (clk_core),
    .rst_n          (egress_rst_n),
    .scan_en        (scan_en),
    .port_clear     (core_port_clear),
    .link_up        (table_ready),
    .fmt_credit     (fmt_credit),
    .fmt_tvalid     (fmt_tvalid),
    .fmt_tdata      (fmt_tdata),
    .fmt_tkeep      (fmt_tkeep),
    .fmt_tlast      (fmt_tlast),
    .fmt_ttype      (fmt_ttype),
    .fmt_tsegment   (fmt_tsegment),
    .fmt_link_up    (fmt_link_up),
    .status_valid   (status_valid),
    .status_address (status_address),
    .status_data    (status_data),
    .status_ready   (status_ready),
    .data_valid     (data_valid),
    .data_word      (data_word),
    .data_keep      (data_keep),
    .data_last      (data_last),
    .data_segment   (data_segment),
    .data_pending   (data_pending),
    .data_take      (data_take),
    .index_valid    (index_valid),
    .index_number   (index_number),
    .index_entry    (index_entry),
    .index_last     (index_last),
    .index_segment  (index_segment),
    .index_take     (index_take)
  );

  // REGISTERS
  kd_registers u_registers (
    .clk                 (clk_core),
    .rst_n               (registers_rst_n),
    .scan_en             (scan_en),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_data        (command_data),
    .status_valid        (status_valid),
    .status_ready        (status_ready),
    .status_address      (status_address),
    .status_data         (status_data),
    .control_flush       (control_flush),
    .control_passthrough (control_passthrough),
    .step_base           (step_base),
    .step_shift          (step_shift),
    .step_hyst           (step_hyst),
    .step_dwell          (step_dwell),
    .bytes_taken         (bytes_taken),
    .reserved_beat       (reserved_beat),
    .word_written        (pk_valid),
    .record_done         (pk_record_done),
    .fill                (fill_level),
    .segment_busy        (segment_busy),
    .passthrough_active  (passthrough_active),
    .speed_step          (speed_step),
    .frozen              (pipe_hold)
  );

  // BUFFER MANAGER
  kd_buffer_manager u_buffer_manager (
    .clk        (clk_core),
    .rst_n      (manager_rst_n),
    .scan_en    (scan_en),
    .fill       (fill_level),
    .step_base  (step_base),
    .step_shift (step_shift),
    .step_hyst  (step_hyst),
    .step_dwell (step_dwell),
    .speed_step (speed_step)
  );

  // SERVO INTERFACE
  kd_servo_if u_servo_if (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .clk_servo          (clk_servo),
    .rst_servo_n        (servo_rst_n),
    .servo_port_clear   (servo_port_clear),
    .speed_step         (speed_step),
    .link_up            (host_link_up),
    .staging_empty      (staging_empty),
    .frozen             (pipe_hold),
    .passthrough_active (passthrough_active),
    .servo_speed_step   (servo_speed_step),
    .servo_status       (servo_status)
  );

endmodule
