// Head-table bucket with the advance gate and advanced flop of the match search.
module bucket_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             read_enable,
  input  logic [8:0]       read_hash,
  input  logic [9:0]       insert_address,
  output logic [1:0][9:0]  candidates,
  output logic [1:0]       count,
  output logic             table_ready
);

  logic advance_clk;
  logic advanced;

  kd_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= 1'b0;
    end else begin
      advanced <= !hold;
    end
  end

  kd_match_bucket #(
    .WAYS (2)
  ) u_bucket (
    .clk            (clk),
    .advance_clk    (advance_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .advanced       (advanced),
    .read_enable    (read_enable),
    .read_hash      (read_hash),
    .insert_address (insert_address),
    .candidates     (candidates),
    .count          (count),
    .table_ready    (table_ready)
  );

endmodule
