// Match search that reports the head-table candidates of each byte and their match lengths.
module kd_match #(
  parameter int WAYS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 ib_valid,
  output logic                 ib_ready,
  input  logic [7:0]           ib_byte,
  input  logic                 ib_first,
  input  logic                 ib_last,
  input  logic [1:0]           ib_kind,
  input  logic                 ib_flush,
  output logic                 mt_valid,
  output logic [7:0]           mt_byte,
  output logic                 mt_first,
  output logic                 mt_last,
  output logic [1:0]           mt_kind,
  output logic                 mt_flush,
  output logic                 mt_pos_lookup,
  output logic [WAYS-1:0]      mt_usable,
  output logic [WAYS-1:0][9:0] mt_distance,
  output logic [WAYS-1:0][2:0] mt_length,
  output logic                 mt_idle,
  output logic                 table_ready
);

  import kd_pkg::*;

  typedef struct packed {
    logic [1:0]  kind;
    logic        first;
    logic        last;
    logic        flush;
    logic        lookup;
    logic [2:0]  remaining;
    logic [9:0]  address;
    logic [9:0]  limit;
    logic [31:0] bytes;
  } item_t;

  logic       advanced;
  logic       arrival;
  logic       issue;
  logic       lookahead_empty;
  item_t      issued;
  logic [8:0] issued_hash;

  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage4_valid;
  logic        stage5_valid;
  item_t       stage1;
  item_t       stage2;
  item_t       stage3;
  item_t       stage4;
  logic [1:0]  stage5_kind;
  logic        stage5_first;
  logic        stage5_last;
  logic        stage5_flush;
  logic        stage5_lookup;
  logic [31:0] stage5_bytes;

  logic [WAYS-1:0][9:0] candidates;
  logic [1:0]           bucket_count;

  logic            stage2_byte;
  logic            stage2_write;
  logic [3:0][7:0] word_lanes;
  logic [2:0][7:0] earlier;
  logic [2:0][7:0] stage4_earlier;
  logic [6:0][7:0] window;
  logic [7:0][3:0] window_equal;

  logic [WAYS-1:0]      usable;
  logic [WAYS-1:0][9:0] distance;
  logic [WAYS-1:0][2:0] length;

  logic advance_clk;
  logic lane_clk;
  logic earlier_clk;

  // PIPELINE CLOCK
  // Every flop of the search that moves only when the pipeline advances runs
  // on this gated clock. The gate is also open during reset, so that a
  // simulator which starts with the reset already low still clears them.
  kd_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // STAGE 0 LOOKAHEAD AND BUCKET READ
  assign ib_ready = table_ready && !hold;
  assign arrival  = ib_valid && ib_ready;

  kd_match_lookahead u_lookahead (
    .clk             (clk),
    .advance_clk     (advance_clk),
    .rst_n           (rst_n),
    .advance         (!hold),
    .arrival         (arrival),
    .ib_byte         (ib_byte),
    .ib_first        (ib_first),
    .ib_last         (ib_last),
    .ib_kind         (ib_kind),
    .ib_flush        (ib_flush),
    .issue           (issue),
    .issue_kind      (issued.kind),
    .issue_first     (issued.first),
    .issue_last      (issued.last),
    .issue_flush     (issued.flush),
    .issue_lookup    (issued.lookup),
    .issue_remaining (issued.remaining),
    .issue_address   (issued.address),
    .issue_limit     (issued.limit),
    .issue_bytes     (issued.bytes),
    .issue_hash      (issued_hash),
    .empty           (lookahead_empty)
  );

  // ITEM PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= 1'b0;
    end else begin
      advanced <= !hold;
    end
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      mt_valid     <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      mt_valid     <= stage5_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    stage1 <= issued;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;

    stage5_kind   <= stage4.kind;
    stage5_first  <= stage4.first;
    stage5_last   <= stage4.last;
    stage5_flush  <= stage4.flush;
    stage5_lookup <= stage4.lookup;
    stage5_bytes  <= stage4.bytes;
  end

  // STAGES 1 AND 2 HEAD TABLE
  kd_match_bucket #(
    .WAYS (WAYS)
  ) u_bucket (
    .clk            (clk),
    .advance_clk    (advance_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .advanced       (advanced),
    .read_enable    (issue && issued.lookup),
    .read_hash      (issued_hash),
    .insert_address (stage2.address),
    .candidates     (candidates),
    .count          (bucket_count),
    .table_ready    (table_ready)
  );

  // CURRENT WORD AND EARLIER BYTES
  // A word reaches the history memory in the slot of its fourth byte, so the
  // bytes of the current word are kept here for the write and the window.
  assign stage2_byte  = stage2_valid && stage2.kind == ITEM_BYTE;
  assign stage2_write = stage2_byte && (stage2.address[1:0] == 2'd3 || stage2.last);

  // One gate serves the four lanes, so the lane select stays on each lane.
  kd_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (!hold && stage2_byte),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    word_lanes[stage2.address[1:0]] <= stage2.bytes[7:0];
  end

  kd_clock_gate u_earlier_gate (
    .clk         (clk),
    .enable      (!hold && stage3_valid && stage3.kind == ITEM_BYTE),
    .test_enable (scan_en),
    .gated_clk   (earlier_clk)
  );

  always_ff @(posedge earlier_clk) begin
    earlier <= {stage3.bytes[7:0], earlier[2:1]};
  end

  always_ff @(posedge advance_clk) begin
    stage4_earlier <= earlier;
  end

  // WINDOW COMPARES
  // Entry (d, i) tells whether byte q+i equals byte q+i-d, for d up to 6.
  assign window = {stage4.bytes, stage4_earlier};

  for (genvar d = 0; d < 8; d++) begin : g_distance
    for (genvar i = 0; i < 4; i++) begin : g_byte
      if (d >= 1 && d <= 3 + i) begin : g_pair
        assign window_equal[d][i] = window[3 + i] == window[3 + i - d];
      end else begin : g_none
        assign window_equal[d][i] = 1'b0;
      end
    end
  end

  // STAGES 3 TO 5 WAYS
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic       way_valid;
    logic       way_usable;
    logic [9:0] way_distance;
    logic [2:0] way_length;

    assign way_valid = stage2_valid && stage2.lookup && bucket_count > 2'(w);

    kd_match_way u_way (
      .clk             (clk),
      .advance_clk     (advance_clk),
      .rst_n           (rst_n),
      .hold            (hold),
      .advanced        (advanced),
      .candidate       (candidates[w]),
      .candidate_valid (way_valid),
      .stage2_word     (stage2.address[9:2]),
      .stage2_write    (stage2_write),
      .stage3_address  (stage3.address),
      .write_data      (word_lanes),
      .limit           (stage4.limit),
      .lane            (stage4.address[1:0]),
      .remaining       (stage4.remaining),
      .window_equal    (window_equal),
      .bytes           (stage5_bytes),
      .usable          (way_usable),
      .distance        (way_distance),
      .length          (way_length)
    );

    assign usable[w]   = way_usable;
    assign distance[w] = way_distance;
    assign length[w]   = way_length;
  end

  // OUTPUT
  always_ff @(posedge advance_clk) begin
    mt_byte       <= stage5_bytes[7:0];
    mt_first      <= stage5_first;
    mt_last       <= stage5_last;
    mt_kind       <= stage5_kind;
    mt_flush      <= stage5_flush;
    mt_pos_lookup <= stage5_lookup;
    mt_usable     <= usable;
    mt_distance   <= distance;
    mt_length     <= length;
  end

  assign mt_idle = lookahead_empty
                && !stage1_valid
                && !stage2_valid
                && !stage3_valid
                && !stage4_valid
                && !stage5_valid
                && !mt_valid;

endmodule
