// Lookahead queue with the advance gate and advance of the match search.
module lookahead_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        arrival,
  input  logic [7:0]  ib_byte,
  input  logic        ib_first,
  input  logic        ib_last,
  input  logic [1:0]  ib_kind,
  input  logic        ib_flush,
  output logic        issue,
  output logic [1:0]  issue_kind,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_flush,
  output logic        issue_lookup,
  output logic [2:0]  issue_remaining,
  output logic [9:0]  issue_address,
  output logic [9:0]  issue_limit,
  output logic [31:0] issue_bytes,
  output logic [8:0]  issue_hash,
  output logic        empty
);

  logic advance_clk;

  kd_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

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
    .issue_kind      (issue_kind),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_flush     (issue_flush),
    .issue_lookup    (issue_lookup),
    .issue_remaining (issue_remaining),
    .issue_address   (issue_address),
    .issue_limit     (issue_limit),
    .issue_bytes     (issue_bytes),
    .issue_hash      (issue_hash),
    .empty           (empty)
  );

endmodule
