// Symbol packing into 64-bit words, segment accounting and record index entries.
module kd_packer
  import kd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                pipe_hold,

  input  logic                sy_valid,
  input  logic [63:0]         sy_bits,
  input  logic [6:0]          sy_count,
  input  logic                sy_record_end,
  input  logic [1:0]          sy_kind,
  input  logic                sy_flush,
  input  logic [23:0]         sy_record_bytes,

  output logic                pk_valid,
  output logic [63:0]         pk_word,
  output logic [7:0]          pk_keep,
  output logic                pk_segment,
  output logic                pk_close,

  output logic [1:0]          ix_valid,
  output logic [1:0][7:0]     ix_number,
  output logic [1:0][47:0]    ix_entry,

  output logic                pk_current_segment,
  output logic                pk_record_done,
  output logic                pk_idle
);

  localparam logic [9:0] LAST_WORD  = 10'(SEGMENT_WORDS - 1);
  localparam logic [7:0] LAST_ENTRY = 8'(SEGMENT_ENTRIES - 1);

  // STATE

  logic [63:0] fill_word;        // partial word, MSB first
  logic [5:0]  fill_bits;
  logic        segment;
  logic [9:0]  word_index;       // index of the partial word in its segment
  logic [7:0]  entry_count;
  logic [9:0]  piece_word;       // first bit of the open record in this segment
  logic [5:0]  piece_bit;
  logic        piece_start;

  logic        out_valid;
  logic [63:0] out_word;
  logic [7:0]  out_keep;
  logic        out_segment;
  logic        out_close;

  logic        queued_valid;     // second word completed by a flush
  logic [63:0] queued_word;
  logic [7:0]  queued_keep;
  logic        queued_segment;
  logic        queued_close;

  logic [1:0]       index_valid;
  logic [1:0][7:0]  index_number;
  logic [1:0][47:0] index_entry;
  logic             record_done;

  // PLACEMENT

  logic         take;
  logic [6:0]   total;
  logic         fills_word;
  logic         spills;
  logic         last_word;
  logic         count_close;
  logic         end_next;
  logic         end_here;
  logic         entry_full;
  logic         flushed;
  logic         piece_entry;
  logic [127:0] placed;
  logic [127:0] flush_mark;
  logic [127:0] merged;

  assign take        = sy_valid && !pipe_hold;
  assign total       = 7'(fill_bits) + sy_count;
  assign fills_word  = total >= 7'd64;
  assign spills      = total > 7'd64;
  assign last_word   = word_index == LAST_WORD;
  assign count_close = fills_word && last_word;
  assign end_next    = sy_record_end && count_close && spills;
  assign end_here    = sy_record_end && !end_next;
  assign entry_full  = end_here && entry_count == LAST_ENTRY;
  assign flushed     = sy_record_end && (sy_flush || entry_full);
  assign piece_entry = count_close && (!sy_record_end || spills);

  // A record whose end entry is the 256th of the segment is flushed: the last bit of its
  // end control, the low bit of the code, is set here.
  assign placed     = {sy_bits, 64'b0} >> fill_bits;
  assign flush_mark = (entry_full && !sy_flush) ? 128'b1 << (7'd0 - total) : '0;
  assign merged     = {fill_word, 64'b0} | placed | flush_mark;

  // COMPLETED WORDS

  // Keep of a padded word, one bit per byte that holds symbol bits
  function automatic logic [7:0] used_bytes(input logic [5:0] bits);
    logic [3:0] bytes;
    bytes = 4'(bits[5:3]) + 4'(bits[2:0] != 3'd0);
    return ~(8'hFF >> bytes);
  endfunction

  logic       first_done;
  logic       second_done;
  logic [7:0] first_keep;
  logic [7:0] second_keep;
  logic       first_close;
  logic       second_segment;
  logic [5:0] second_bits;

  assign first_done     = fills_word || flushed;
  assign second_done    = spills && flushed;
  assign second_bits    = 6'(total - 7'd64);
  assign first_keep     = fills_word ? 8'hFF : used_bytes(total[5:0]);
  assign second_keep    = used_bytes(second_bits);
  assign first_close    = last_word || (flushed && !spills);
  assign second_segment = last_word ? !segment : segment;

  // Index entries
  logic [47:0] piece_entry_value;
  logic [47:0] end_entry_value;
  logic [7:0]  piece_flags;
  logic [7:0]  end_flags;
  logic        is_filemark;
  logic        is_empty;

  assign is_filemark = sy_kind == ITEM_FILEMARK;
  assign is_empty    = sy_kind == ITEM_EMPTY;

  always_comb begin
    piece_flags                = '0;
    piece_flags[FLAG_START]    = piece_start;

    end_flags                = '0;
    end_flags[FLAG_START]    = end_here && piece_start;
    end_flags[FLAG_END]      = 1'b1;
    end_flags[FLAG_FILEMARK] = is_filemark;
    end_flags[FLAG_FLUSHED]  = flushed;
    end_flags[FLAG_EMPTY]    = is_empty;
  end

  assign piece_entry_value = {piece_flags, piece_word, piece_bit, 24'd0};
  assign end_entry_value   = end_here ? {end_flags, piece_word, piece_bit, sy_record_bytes} : {end_flags, 16'd0, sy_record_bytes};

  // POSITION UPDATE

  logic take_clk;

  // The gates of this unit are also open during reset, so that a simulator
  // which starts with the reset already low still clears the flops.
  kd_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_word   <= '0;
      fill_bits   <= '0;
      segment     <= 1'b0;
      word_index  <= '0;
      entry_count <= '0;
      piece_word  <= '0;
      piece_bit   <= '0;
      piece_start <= 1'b1;
    end else begin
      if (flushed) begin
        fill_word   <= '0;
        fill_bits   <= '0;
        segment     <= second_done ? !second_segment : !segment;
        word_index  <= '0;
        entry_count <= '0;
        piece_word  <= '0;
        piece_bit   <= '0;
        piece_start <= 1'b1;
      end else if (fills_word) begin
        fill_word   <= merged[63:0];
        fill_bits   <= second_bits;
        segment     <= second_segment;
        word_index  <= last_word ? 10'd0 : word_index + 10'd1;
        entry_count <= last_word ? 8'(end_next) : entry_count + 8'(sy_record_end);

        if (sy_record_end) begin
          piece_word  <= last_word ? 10'd0 : word_index + 10'd1;
          piece_bit   <= second_bits;
          piece_start <= 1'b1;
        end else if (last_word) begin
          piece_word  <= '0;
          piece_bit   <= '0;
          piece_start <= 1'b0;
        end
      end else begin
        fill_word   <= merged[127:64];
        fill_bits   <= total[5:0];
        entry_count <= entry_count + 8'(sy_record_end);

        if (sy_record_end) begin
          piece_word  <= word_index;
          piece_bit   <= total[5:0];
          piece_start <= 1'b1;
        end
      end
    end
  end

  // WORD OUTPUT

  // At most two words complete per item, and two only when no word is queued, so one
  // queued word is enough to send one word per cycle.
  logic output_clk;

  kd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!pipe_hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_word       <= '0;
      out_keep       <= '0;
      out_segment    <= 1'b0;
      out_close      <= 1'b0;
      queued_valid   <= 1'b0;
      queued_word    <= '0;
      queued_keep    <= '0;
      queued_segment <= 1'b0;
      queued_close   <= 1'b0;
    end else begin
      if (queued_valid) begin
        out_valid      <= 1'b1;
        out_word       <= queued_word;
        out_keep       <= queued_keep;
        out_segment    <= queued_segment;
        out_close      <= queued_close;
        queued_valid   <= take && first_done;
        queued_word    <= merged[127:64];
        queued_keep    <= first_keep;
        queued_segment <= segment;
        queued_close   <= first_close;
      end else begin
        out_valid      <= take && first_done;
        out_word       <= merged[127:64];
        out_keep       <= first_keep;
        out_segment    <= segment;
        out_close      <= first_close;
        queued_valid   <= take && second_done;
        queued_word    <= merged[63:0];
        queued_keep    <= second_keep;
        queued_segment <= second_segment;
        queued_close   <= 1'b1;
      end
    end
  end

  // ENTRY OUTPUT

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= '0;
      record_done <= 1'b0;
    end else begin
      index_valid <= '0;
      record_done <= take && sy_record_end;

      if (take && (piece_entry || end_here)) begin
        index_valid[segment] <= 1'b1;
      end

      if (take && end_next) begin
        index_valid[!segment] <= 1'b1;
      end
    end
  end

  // Entries change only with an item taken, and the exact conditions stay below.
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_number <= '0;
      index_entry  <= '0;
    end else begin
      if (piece_entry) begin
        index_number[segment] <= entry_count;
        index_entry[segment]  <= piece_entry_value;
      end

      if (end_here) begin
        index_number[segment] <= entry_count;
        index_entry[segment]  <= end_entry_value;
      end

      if (end_next) begin
        index_number[!segment] <= 8'd0;
        index_entry[!segment]  <= end_entry_value;
      end
    end
  end

  // OUTPUTS

  assign pk_valid           = out_valid && !pipe_hold;
  assign pk_word            = out_word;
  assign pk_keep            = out_keep;
  assign pk_segment         = out_segment;
  assign pk_close           = out_close;
  assign ix_valid           = pipe_hold ? 2'b00 : index_valid;
  assign ix_number          = index_number;
  assign ix_entry           = index_entry;
  assign pk_current_segment = segment;
  assign pk_record_done     = record_done && !pipe_hold;
  assign pk_idle            = !out_valid && !queued_valid && index_valid == 2'b00 && !record_done;

endmodule
