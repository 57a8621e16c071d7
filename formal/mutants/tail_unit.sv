// Encoder, packer and staging, connected as in the top level.
module tail_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              passthrough_enable,
  input  logic              mt_valid,
  input  logic [7:0]        mt_byte,
  input  logic              mt_first,
  input  logic              mt_last,
  input  logic [1:0]        mt_kind,
  input  logic              mt_flush,
  input  logic [1:0]        mt_usable,
  input  logic [1:0][9:0]   mt_distance,
  input  logic [1:0][2:0]   mt_length,
  input  logic [1:0]        trailer_done,
  input  logic              data_take,
  output logic              en_scheme_raw,
  output logic              en_idle,
  output logic              pk_valid,
  output logic              pk_current_segment,
  output logic              pk_record_done,
  output logic              pk_idle,
  output logic              pipe_hold,
  output logic [1:0]        segment_busy,
  output logic [11:0]       fill_level,
  output logic              staging_empty,
  output logic [1:0]        entry_write,
  output logic [1:0][7:0]   entry_number,
  output logic [1:0][47:0]  entry_data,
  output logic [1:0]        trailer_pending,
  output logic              data_valid,
  output logic [63:0]       data_word,
  output logic [7:0]        data_keep,
  output logic              data_last,
  output logic              data_segment,
  output logic              data_pending
);

  logic             sy_valid;
  logic [63:0]      sy_bits;
  logic [6:0]       sy_count;
  logic             sy_record_end;
  logic [1:0]       sy_kind;
  logic             sy_flush;
  logic [23:0]      sy_record_bytes;
  logic [63:0]      pk_word;
  logic [7:0]       pk_keep;
  logic             pk_segment;
  logic             pk_close;
  logic [1:0]       ix_valid;
  logic [1:0][7:0]  ix_number;
  logic [1:0][47:0] ix_entry;

  kd_encoder #(
    .WAYS (2)
  ) u_encoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pipe_hold          (pipe_hold),
    .passthrough_enable (passthrough_enable),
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
    .en_scheme_raw      (en_scheme_raw),
    .en_idle            (en_idle)
  );

  kd_packer u_packer (
    .clk                (clk),
    .rst_n              (rst_n),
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

  kd_staging u_staging (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pk_valid        (pk_valid),
    .pk_word         (pk_word),
    .pk_keep         (pk_keep),
    .pk_segment      (pk_segment),
    .pk_close        (pk_close),
    .ix_valid        (ix_valid),
    .ix_number       (ix_number),
    .ix_entry        (ix_entry),
    .pipe_hold       (pipe_hold),
    .segment_busy    (segment_busy),
    .fill_level      (fill_level),
    .staging_empty   (staging_empty),
    .entry_write     (entry_write),
    .entry_number    (entry_number),
    .entry_data      (entry_data),
    .trailer_pending (trailer_pending),
    .trailer_done    (trailer_done),
    .data_valid      (data_valid),
    .data_word       (data_word),
    .data_keep       (data_keep),
    .data_last       (data_last),
    .data_segment    (data_segment),
    .data_pending    (data_pending),
    .data_take       (data_take)
  );

endmodule
