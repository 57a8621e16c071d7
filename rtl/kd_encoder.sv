// Greedy LZ parse, cost accounting and symbol assembly, one item per cycle.
module kd_encoder
  import kd_pkg::*;
#(
  parameter int WAYS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 pipe_hold,
  input  logic                 passthrough_enable,

  input  logic                 mt_valid,
  input  logic [7:0]           mt_byte,
  input  logic                 mt_first,
  input  logic                 mt_last,
  input  logic [1:0]           mt_kind,
  input  logic                 mt_flush,
  input  logic [WAYS-1:0]      mt_usable,
  input  logic [WAYS-1:0][9:0] mt_distance,
  input  logic [WAYS-1:0][2:0] mt_length,

  output logic                 sy_valid,
  output logic [63:0]          sy_bits,
  output logic [6:0]           sy_count,
  output logic                 sy_record_end,
  output logic [1:0]           sy_kind,
  output logic                 sy_flush,
  output logic [23:0]          sy_record_bytes,

  output logic                 en_scheme_raw,
  output logic                 en_idle
);

  localparam logic [8:0] LONGEST = 9'(MAX_COPY);

  // Copy length classes, by symbol size
  localparam logic [2:0] CLASS_NONE = 3'd0;
  localparam logic [2:0] CLASS_13   = 3'd1;
  localparam logic [2:0] CLASS_14   = 3'd2;
  localparam logic [2:0] CLASS_15   = 3'd3;
  localparam logic [2:0] CLASS_17   = 3'd4;
  localparam logic [2:0] CLASS_23   = 3'd5;

  // PARSE STAGE

  logic       take;
  logic       is_byte;
  logic       is_filemark;
  logic       escaped;

  logic       copy_running;
  logic [9:0] copy_distance;
  logic [8:0] copy_count;
  logic [1:0] copy_left;
  logic [3:0] copy_escapes;     // wraps on long copies, where it is not used

  logic [23:0] record_count;
  logic        record_open;

  assign take        = mt_valid && !pipe_hold;
  assign is_byte     = mt_kind == ITEM_BYTE;
  assign is_filemark = mt_kind == ITEM_FILEMARK;
  assign escaped     = mt_byte == 8'hFF;

  // Chain check, lowest way first
  logic       chain_hit;
  logic [2:0] chain_length;

  always_comb begin
    chain_hit    = 1'b0;
    chain_length = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (mt_usable[w] && mt_distance[w] == copy_distance && mt_length[w] != 3'd0) begin
        chain_hit    = 1'b1;
        chain_length = mt_length[w];
      end
    end
  end

  // Longest match, lowest way on ties
  logic [2:0] best_length;
  logic [9:0] best_distance;

  always_comb begin
    best_length   = '0;
    best_distance = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (mt_usable[w] && mt_length[w] > best_length) begin
        best_length   = mt_length[w];
        best_distance = mt_distance[w];
      end
    end
  end

  // Chain step, limited by the longest count
  logic [2:0] copy_room;
  logic       room_small;
  logic [2:0] chain_step;

  assign copy_room  = 3'(LONGEST - copy_count);
  assign room_small = copy_count > LONGEST - 9'd4;
  assign chain_step = (room_small && copy_room < chain_length) ? copy_room : chain_length;

  // Parse decision
  logic covered;
  logic copy_due;
  logic extend;
  logic complete_early;
  logic fresh;
  logic start_copy;
  logic literal;
  logic complete_late;

  assign covered        = copy_running && copy_left != 2'd0;
  assign copy_due       = copy_running && copy_left == 2'd0;
  assign extend         = copy_due && chain_hit && copy_count != LONGEST;
  assign complete_early = copy_due && !extend;
  assign fresh          = is_byte && !covered && !extend;
  assign start_copy     = fresh && best_length >= 3'(MIN_COPY);
  assign literal        = fresh && !start_copy;
  assign complete_late  = covered && mt_last;

  // Copy symbol of the running copy
  logic [22:0] copy_symbol;
  logic [2:0]  copy_class;
  logic [7:0]  count_offset;

  always_comb begin
    count_offset = '0;
    if (copy_count < 9'd3) begin
      copy_class  = CLASS_13;
      copy_symbol = {3'b100, copy_distance, 10'b0};
    end else if (copy_count < 9'd5) begin
      count_offset = 8'(copy_count - 9'd3);
      copy_class   = CLASS_14;
      copy_symbol  = {3'b101, count_offset[0], copy_distance, 9'b0};
    end else if (copy_count < 9'd9) begin
      count_offset = 8'(copy_count - 9'd5);
      copy_class   = CLASS_15;
      copy_symbol  = {3'b110, count_offset[1:0], copy_distance, 8'b0};
    end else if (copy_count < 9'd17) begin
      count_offset = 8'(copy_count - 9'd9);
      copy_class   = CLASS_17;
      copy_symbol  = {4'b1110, count_offset[2:0], copy_distance, 6'b0};
    end else begin
      count_offset = 8'(copy_count - 9'd17);
      copy_class   = CLASS_23;
      copy_symbol  = {5'b11110, count_offset[7:0], copy_distance};
    end
  end

  // Copy saving, raw bits minus copy bits
  // A copy of 12 bytes or more saves at least 79 bits, so the saving stays above 16 for
  // the rest of its check window whatever follows. Its saving is then taken as 127, which
  // gives the same switch decisions and keeps the arithmetic to 8 bits.
  function automatic logic [7:0] copy_gain(input logic [3:0] count, input int offset);
    logic [7:0] gain;
    case (count)
      4'd2:    gain = 8'(16 - 13 - offset);
      4'd3:    gain = 8'(24 - 14 - offset);
      4'd4:    gain = 8'(32 - 14 - offset);
      4'd5:    gain = 8'(40 - 15 - offset);
      4'd6:    gain = 8'(48 - 15 - offset);
      4'd7:    gain = 8'(56 - 15 - offset);
      4'd8:    gain = 8'(64 - 15 - offset);
      4'd9:    gain = 8'(72 - 17 - offset);
      4'd10:   gain = 8'(80 - 17 - offset);
      4'd11:   gain = 8'(88 - 17 - offset);
      default: gain = 8'(127 - offset);
    endcase
    return gain;
  endfunction

  localparam int MARGIN = RETURN_MARGIN + 1;

  logic       copy_long;
  logic [3:0] copy_short_count;
  logic [7:0] copy_escapes_short;
  logic [7:0] copy_escapes_through;
  logic [7:0] copy_saving;
  logic [7:0] copy_saving_last;
  logic [7:0] copy_saving_less;
  logic [7:0] copy_margin;
  logic [7:0] copy_margin_last;
  logic [7:0] copy_margin_less;
  logic [5:0] copy_bytes;

  assign copy_long            = copy_count > 9'd11;
  assign copy_short_count     = copy_long ? 4'd0 : copy_count[3:0];
  assign copy_escapes_short   = copy_long ? 8'd0 : 8'(copy_escapes);
  assign copy_escapes_through = copy_long ? 8'd0 : 8'(copy_escapes) + 8'(escaped);

  assign copy_saving      = copy_gain(copy_short_count, 0) + copy_escapes_short;
  assign copy_saving_last = copy_gain(copy_short_count, 0) + copy_escapes_through;
  assign copy_saving_less = copy_gain(copy_short_count, 1) + copy_escapes_short;
  assign copy_margin      = copy_gain(copy_short_count, MARGIN) + copy_escapes_short;
  assign copy_margin_last = copy_gain(copy_short_count, MARGIN) + copy_escapes_through;
  assign copy_margin_less = copy_gain(copy_short_count, MARGIN + 1) + copy_escapes_short;
  assign copy_bytes       = copy_count > 9'(CHECK_BYTES) ? 6'(CHECK_BYTES) : copy_count[5:0];

  // Accounting of the symbols completed at this item
  // Sums and margins are formed from the copy state ahead of the parse decision, which
  // then only selects them.
  logic [7:0] literal_saving;
  logic [7:0] early_saving;
  logic [7:0] early_margin;
  logic [7:0] late_saving;
  logic [7:0] both_saving;
  logic [7:0] both_margin;
  logic [5:0] early_bytes;
  logic [5:0] late_bytes;

  assign literal_saving = escaped ? 8'd0 : 8'hFF;

  assign early_saving = complete_early ? copy_saving : 8'd0;
  assign early_margin = complete_early ? copy_margin : 8'(-MARGIN);
  assign late_saving  = literal ? literal_saving : (complete_late ? copy_saving_last : 8'd0);
  assign early_bytes  = complete_early ? copy_bytes : 6'd0;
  assign late_bytes   = literal ? 6'd1 : (complete_late ? copy_bytes : 6'd0);

  always_comb begin
    if (complete_early && literal) begin
      both_saving = escaped ? copy_saving : copy_saving_less;
      both_margin = escaped ? copy_margin : copy_margin_less;
    end else if (complete_early) begin
      both_saving = copy_saving;
      both_margin = copy_margin;
    end else if (literal) begin
      both_saving = literal_saving;
      both_margin = literal_saving - 8'(MARGIN);
    end else if (complete_late) begin
      both_saving = copy_saving_last;
      both_margin = copy_margin_last;
    end else begin
      both_saving = 8'd0;
      both_margin = 8'(-MARGIN);
    end
  end

  // Copy state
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
      copy_running  <= 1'b0;
      copy_distance <= '0;
      copy_count    <= '0;
      copy_left     <= '0;
      copy_escapes  <= '0;
    end else begin
      if (extend) begin
        copy_count   <= copy_count + 9'(chain_step);
        copy_left    <= 2'(chain_step - 3'd1);
        copy_escapes <= copy_escapes + 4'(escaped);
      end else if (covered) begin
        copy_left    <= copy_left - 2'd1;
        copy_escapes <= copy_escapes + 4'(escaped);
      end else if (start_copy) begin
        copy_running  <= 1'b1;
        copy_distance <= best_distance;
        copy_count    <= 9'(best_length);
        copy_left     <= 2'(best_length - 3'd1);
        copy_escapes  <= 4'(escaped);
      end else begin
        copy_running <= 1'b0;
      end

      if (mt_last) begin
        copy_running <= 1'b0;
      end
    end
  end

  // Record byte count
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      record_open  <= 1'b0;
    end else begin
      record_count <= (mt_first ? 24'd0 : record_count) + 24'(is_byte);
      record_open  <= !mt_last;
    end
  end

  // Parse stage register
  logic        parse_valid;
  logic [1:0]  parse_kind;
  logic        parse_last;
  logic        parse_flush;
  logic [7:0]  parse_byte;
  logic        parse_escaped;
  logic        parse_is_byte;
  logic        parse_literal;
  logic [23:0] parse_record_bytes;
  logic [3:0]  parse_end_code;
  logic [22:0] parse_copy_symbol;
  logic [2:0]  parse_copy_class;
  logic        parse_early_valid;
  logic [7:0]  parse_early_saving;
  logic [5:0]  parse_early_bytes;
  logic        parse_late_valid;
  logic [7:0]  parse_late_saving;
  logic [7:0]  parse_early_margin;
  logic [7:0]  parse_both_saving;
  logic [7:0]  parse_both_margin;
  logic [6:0]  parse_both_bytes;
  logic        parse_clk;

  kd_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (!pipe_hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  always_ff @(posedge parse_clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_valid        <= 1'b0;
      parse_kind         <= '0;
      parse_last         <= 1'b0;
      parse_flush        <= 1'b0;
      parse_byte         <= '0;
      parse_escaped      <= 1'b0;
      parse_is_byte      <= 1'b0;
      parse_literal      <= 1'b0;
      parse_record_bytes <= '0;
      parse_end_code     <= '0;
      parse_copy_symbol  <= '0;
      parse_copy_class   <= CLASS_NONE;
      parse_early_valid  <= 1'b0;
      parse_early_saving <= '0;
      parse_early_bytes  <= '0;
      parse_late_valid   <= 1'b0;
      parse_late_saving  <= '0;
      parse_early_margin <= '0;
      parse_both_saving  <= '0;
      parse_both_margin  <= '0;
      parse_both_bytes   <= '0;
    end else begin
      parse_valid        <= mt_valid;
      parse_kind         <= mt_kind;
      parse_last         <= mt_last;
      parse_flush        <= mt_flush || is_filemark;
      parse_byte         <= mt_byte;
      parse_escaped      <= escaped;
      parse_is_byte      <= is_byte;
      parse_literal      <= literal;
      parse_record_bytes <= (mt_first ? 24'd0 : record_count) + 24'(is_byte);
      parse_end_code     <= is_filemark ? CODE_FILEMARK : (mt_flush ? CODE_END_FLUSH : CODE_END);
      parse_copy_symbol  <= copy_symbol;
      parse_copy_class   <= (complete_early || complete_late) ? copy_class : CLASS_NONE;
      parse_early_valid  <= complete_early;
      parse_early_saving <= early_saving;
      parse_early_bytes  <= early_bytes;
      parse_late_valid   <= literal || complete_late;
      parse_late_saving  <= late_saving;
      parse_early_margin <= early_margin;
      parse_both_saving  <= both_saving;
      parse_both_margin  <= both_margin;
      parse_both_bytes   <= 7'(early_bytes) + 7'(late_bytes);
    end
  end

  // ACCOUNTING STAGE

  logic       scheme_raw;
  logic [7:0] saving;
  logic [4:0] account_bytes;

  // Savings after each accounting point, and whether each exceeds the return margin
  logic signed [8:0] saving_wide;
  logic signed [8:0] early_wide;
  logic signed [8:0] both_wide;
  logic signed [8:0] early_margin_wide;
  logic signed [8:0] both_margin_wide;
  logic signed [8:0] both_total;
  logic              early_negative;
  logic              both_negative;
  logic              early_over;
  logic              both_over;

  assign saving_wide       = {saving[7], saving};
  assign early_wide        = {parse_early_saving[7], parse_early_saving};
  assign both_wide         = {parse_both_saving[7], parse_both_saving};
  assign early_margin_wide = {parse_early_margin[7], parse_early_margin};
  assign both_margin_wide  = {parse_both_margin[7], parse_both_margin};

  assign both_total     = saving_wide + both_wide;
  assign early_negative = saving_wide + early_wide < 9'sd0;
  assign both_negative  = both_total < 9'sd0;
  assign early_over     = saving_wide + early_margin_wide >= 9'sd0;
  assign both_over      = saving_wide + both_margin_wide >= 9'sd0;

  // Checks and switches
  logic check_early;
  logic check_late;
  logic switch_early;
  logic switch_late;

  assign check_early  = parse_early_valid && 7'(account_bytes) + 7'(parse_early_bytes) >= 7'(CHECK_BYTES);
  assign check_late   = parse_late_valid && !check_early && 7'(account_bytes) + parse_both_bytes >= 7'(CHECK_BYTES);
  assign switch_early = check_early && (scheme_raw ? early_over : passthrough_enable && early_negative);
  assign switch_late  = check_late && (scheme_raw ? both_over : passthrough_enable && both_negative);

  // Symbol and accounting registers
  logic symbol_clk;

  kd_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (!pipe_hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      scheme_raw    <= 1'b0;
      saving        <= '0;
      account_bytes <= '0;
    end else if (parse_valid) begin
      if (parse_last) begin
        scheme_raw    <= 1'b0;
        saving        <= '0;
        account_bytes <= '0;
      end else begin
        scheme_raw <= scheme_raw ^ (switch_early || switch_late);

        if (check_early) begin
          saving        <= parse_late_valid ? parse_late_saving : 8'd0;
          account_bytes <= 5'(parse_late_valid);
        end else if (check_late) begin
          saving        <= '0;
          account_bytes <= '0;
        end else begin
          saving        <= both_total > 9'sd127 ? 8'd127 : both_total[7:0];
          account_bytes <= account_bytes + 5'(parse_both_bytes);
        end
      end
    end
  end

  // SYMBOL ASSEMBLY

  // Fields, left aligned in 35 bits
  logic [34:0] literal_field;
  logic [5:0]  literal_size;
  logic [34:0] raw_field;
  logic [5:0]  raw_size;
  logic [34:0] end_lz_field;
  logic [34:0] end_raw_field;
  logic [5:0]  end_lz_size;
  logic [5:0]  end_raw_size;
  logic [34:0] switch_lz_field;
  logic [34:0] switch_raw_field;

  assign literal_field    = parse_literal ? {1'b0, parse_byte, 26'b0} : '0;
  assign literal_size     = parse_literal ? 6'd9 : 6'd0;
  assign raw_field        = !parse_is_byte ? '0 : (parse_escaped ? {9'h1FE, 26'b0} : {parse_byte, 27'b0});
  assign raw_size         = !parse_is_byte ? 6'd0 : (parse_escaped ? 6'd9 : 6'd8);
  assign end_lz_field     = parse_last ? {5'b11111, parse_end_code, 26'b0} : '0;
  assign end_raw_field    = parse_last ? {9'h1FF, parse_end_code, 22'b0} : '0;
  assign end_lz_size      = parse_last ? 6'd9 : 6'd0;
  assign end_raw_size     = parse_last ? 6'd13 : 6'd0;
  assign switch_lz_field  = {5'b11111, CODE_SCHEME_RAW, 26'b0};
  assign switch_raw_field = {9'h1FF, CODE_SCHEME_LZ, 22'b0};

  // Tails after the copy symbol, for each switch outcome
  logic [34:0] keep_tail;
  logic [34:0] early_tail;
  logic [34:0] late_tail;
  logic [5:0]  keep_size;
  logic [5:0]  early_size;
  logic [5:0]  late_size;

  always_comb begin
    if (scheme_raw) begin
      keep_tail  = raw_field | (end_raw_field >> raw_size);
      keep_size  = raw_size + end_raw_size;
      early_tail = switch_raw_field | (literal_field >> 13) | (end_lz_field >> (6'd13 + literal_size));
      early_size = 6'd13 + literal_size + end_lz_size;
      late_tail  = raw_field | (switch_raw_field >> raw_size) | (end_lz_field >> (raw_size + 6'd13));
      late_size  = raw_size + 6'd13 + end_lz_size;
    end else begin
      keep_tail  = literal_field | (end_lz_field >> literal_size);
      keep_size  = literal_size + end_lz_size;
      early_tail = switch_lz_field | (raw_field >> 9) | (end_raw_field >> (6'd9 + raw_size));
      early_size = 6'd9 + raw_size + end_raw_size;
      late_tail  = literal_field | (switch_lz_field >> literal_size) | (end_raw_field >> (literal_size + 6'd9));
      late_size  = literal_size + 6'd9 + end_raw_size;
    end
  end

  // Copy symbol, sent only in scheme 1
  logic [2:0]  copy_class_sent;
  logic [4:0]  copy_size_sent;
  logic [22:0] copy_symbol_sent;

  assign copy_class_sent  = scheme_raw ? CLASS_NONE : parse_copy_class;
  assign copy_symbol_sent = copy_class_sent == CLASS_NONE ? '0 : parse_copy_symbol;

  always_comb begin
    case (copy_class_sent)
      CLASS_13: copy_size_sent = 5'd13;
      CLASS_14: copy_size_sent = 5'd14;
      CLASS_15: copy_size_sent = 5'd15;
      CLASS_17: copy_size_sent = 5'd17;
      CLASS_23: copy_size_sent = 5'd23;
      default:  copy_size_sent = 5'd0;
    endcase
  end

  // Sizes per outcome, ahead of the decision
  logic [6:0] keep_count;
  logic [6:0] early_count;
  logic [6:0] late_count;

  assign keep_count  = 7'(copy_size_sent) + 7'(keep_size);
  assign early_count = 7'(copy_size_sent) + 7'(early_size);
  assign late_count  = 7'(copy_size_sent) + 7'(late_size);

  // Chosen tail placed after the copy symbol
  logic [34:0] tail;
  logic [63:0] tail_wide;
  logic [63:0] tail_placed;
  logic [6:0]  symbol_count;

  always_comb begin
    if (switch_early) begin
      tail         = early_tail;
      symbol_count = early_count;
    end else if (switch_late) begin
      tail         = late_tail;
      symbol_count = late_count;
    end else begin
      tail         = keep_tail;
      symbol_count = keep_count;
    end
  end

  assign tail_wide = {tail, 29'b0};

  always_comb begin
    case (copy_class_sent)
      CLASS_13: tail_placed = tail_wide >> 13;
      CLASS_14: tail_placed = tail_wide >> 14;
      CLASS_15: tail_placed = tail_wide >> 15;
      CLASS_17: tail_placed = tail_wide >> 17;
      CLASS_23: tail_placed = tail_wide >> 23;
      default:  tail_placed = tail_wide;
    endcase
  end

  // Symbol register
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      sy_valid        <= 1'b0;
      sy_bits         <= '0;
      sy_count        <= '0;
      sy_record_end   <= 1'b0;
      sy_kind         <= '0;
      sy_flush        <= 1'b0;
      sy_record_bytes <= '0;
    end else begin
      sy_valid        <= parse_valid;
      sy_bits         <= {copy_symbol_sent, 41'b0} | tail_placed;
      sy_count        <= symbol_count;
      sy_record_end   <= parse_valid && parse_last;
      sy_kind         <= parse_kind;
      sy_flush        <= parse_flush;
      sy_record_bytes <= parse_record_bytes;
    end
  end

  // STATUS

  assign en_scheme_raw = scheme_raw;
  assign en_idle       = !parse_valid && !sy_valid && !record_open;

endmodule
