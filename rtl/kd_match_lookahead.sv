// Lookahead queue that issues a byte once its next three bytes or its record end are known.
module kd_match_lookahead (
  input  logic        clk,
  input  logic        advance_clk,   // clk gated by advance
  input  logic        rst_n,
  input  logic        advance,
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

  import kd_pkg::*;

  logic [1:0]      count;
  logic [2:0][7:0] slot_byte;
  logic [2:0]      slot_first;
  logic [2:0]      slot_last;
  logic [2:0][1:0] slot_kind;
  logic [2:0]      slot_flush;

  logic [9:0] next_address;
  logic [9:0] next_limit;

  logic       head_marker;
  logic       last_second;
  logic       last_third;
  logic       head_ready;
  logic [1:0] kept;

  // ISSUE RULE
  // The head waits for the byte three places on, which may be the one arriving now.
  assign head_marker = slot_kind[0] != ITEM_BYTE;
  assign last_second = count >= 2'd2 && slot_last[1];
  assign last_third  = count == 2'd3 && slot_last[2];

  assign head_ready = count != 2'd0
                   && (head_marker || slot_last[0] || last_second || last_third
                       || (count == 2'd3 && arrival));

  assign issue = advance && head_ready;

  // ISSUED ITEM
  assign issue_kind  = slot_kind[0];
  assign issue_first = slot_first[0];
  assign issue_last  = slot_last[0];
  assign issue_flush = slot_flush[0];

  assign issue_remaining = slot_last[0] ? 3'd1
                         : last_second  ? 3'd2
                         : last_third   ? 3'd3
                         : 3'd4;

  assign issue_lookup = !head_marker && !slot_last[0] && !last_second;

  assign issue_bytes = {ib_byte, slot_byte[2], slot_byte[1], slot_byte[0]};

  assign issue_hash = {slot_byte[0], 1'b0}
                    ^ {1'b0, slot_byte[1]}
                    ^ {slot_byte[2][3:0], slot_byte[2][7:3]};

  // RECORD POSITION
  assign issue_address = slot_first[0] ? 10'd0 : next_address;
  assign issue_limit   = slot_first[0] ? 10'd0 : next_limit;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address <= 10'd0;
      next_limit   <= 10'd0;
    end else if (issue && !head_marker) begin
      next_address <= issue_address + 10'd1;
      if (issue_limit != 10'(MAX_DISTANCE)) begin
        next_limit <= issue_limit + 10'd1;
      end else begin
        next_limit <= issue_limit;
      end
    end
  end

  // QUEUE
  // Three slots never overflow. When they hold three bytes of an open record,
  // the next arrival is the byte that lets the head issue in the same cycle.
  assign kept = count - {1'b0, issue};

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= kept + {1'b0, arrival};
    end
  end

  always_ff @(posedge advance_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (arrival && kept == 2'(i)) begin
        slot_byte[i]  <= ib_byte;
        slot_first[i] <= ib_first;
        slot_last[i]  <= ib_last;
        slot_kind[i]  <= ib_kind;
        slot_flush[i] <= ib_flush;
      end else if (issue && i < 2) begin
        slot_byte[i]  <= slot_byte[i + 1];
        slot_first[i] <= slot_first[i + 1];
        slot_last[i]  <= slot_last[i + 1];
        slot_kind[i]  <= slot_kind[i + 1];
        slot_flush[i] <= slot_flush[i + 1];
      end
    end
  end

  assign empty = count == 2'd0;

endmodule
