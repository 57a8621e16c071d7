// Staging buffer with two segments of four word-interleaved banks.
module kd_staging (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // PACKER
  input  logic              pk_valid,
  input  logic [63:0]       pk_word,
  input  logic [7:0]        pk_keep,
  input  logic              pk_segment,
  input  logic              pk_close,
  input  logic [1:0]        ix_valid,
  input  logic [1:0][7:0]   ix_number,
  input  logic [1:0][47:0]  ix_entry,

  // PIPELINE AND STATUS
  output logic              pipe_hold,
  output logic [1:0]        segment_busy,
  output logic [11:0]       fill_level,
  output logic              staging_empty,

  // RECORD INDEX
  output logic [1:0]        entry_write,
  output logic [1:0][7:0]   entry_number,
  output logic [1:0][47:0]  entry_data,
  output logic [1:0]        trailer_pending,
  input  logic [1:0]        trailer_done,

  // EGRESS
  output logic              data_valid,
  output logic [63:0]       data_word,
  output logic [7:0]        data_keep,
  output logic              data_last,
  output logic              data_segment,
  output logic              data_pending,
  input  logic              data_take
);

  localparam logic [1:0] SEGMENT_FREE     = 2'd0;
  localparam logic [1:0] SEGMENT_FILLING  = 2'd1;
  localparam logic [1:0] SEGMENT_DRAINING = 2'd2;
  localparam logic [1:0] SEGMENT_TRAILER  = 2'd3;

  localparam int READ_DEPTH = 4;  // words read and not yet sent

  typedef struct packed {
    logic             word_segment;
    logic             close;
    logic [7:0]       keep;
    logic [63:0]      word;
    logic [1:0][7:0]  number;
    logic [1:0][47:0] entry;
  } slot_t;

  logic [1:0]  writable;
  logic [1:0]  writable_next;  // writable once the slot in hand is written
  logic [1:0]  settled;        // closed, data or trailer still to send
  logic [1:0]  closed;
  logic [10:0] written [2];
  logic [7:0]  close_keep [2];

  // INPUT ACCEPT
  logic       word_accept;
  logic [1:0] entry_accept;
  slot_t      incoming;

  assign word_accept  = pk_valid && !pipe_hold;
  assign entry_accept = ix_valid & {2{!pipe_hold}};

  assign incoming.word_segment = pk_segment;
  assign incoming.close        = pk_close;
  assign incoming.keep         = pk_keep;
  assign incoming.word         = pk_word;
  assign incoming.number       = ix_number;
  assign incoming.entry        = ix_entry;

  // INPUT SLOT
  // Every word and entry from the packer is registered here first. The slot
  // also serves as the skid, since a part toward a busy segment stays in it.
  slot_t      slot;
  logic       slot_word;
  logic [1:0] slot_entries;
  logic       slot_clk;
  logic       incoming_present;
  logic       incoming_blocked;

  assign incoming_present = word_accept || entry_accept != 2'b00;
  assign incoming_blocked = (word_accept && !writable_next[pk_segment])
                          || (entry_accept & ~writable_next) != 2'b00;

  kd_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (incoming_present),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= incoming;
  end

  // COMMIT
  // The word and each entry are written as soon as their segment is free to
  // take them, so a word never waits for an entry of the other segment.
  logic       commit_word;
  logic [1:0] commit_entry;
  logic       word_waits;
  logic [1:0] entries_wait;
  logic       word_segment;

  assign word_segment = slot.word_segment;
  assign commit_word  = slot_word && writable[word_segment];
  assign commit_entry = slot_entries & writable;
  assign word_waits   = slot_word && !commit_word;
  assign entries_wait = slot_entries & ~commit_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_word    <= 1'b0;
      slot_entries <= '0;
    end else if (incoming_present) begin
      slot_word    <= word_accept;
      slot_entries <= entry_accept;
    end else begin
      slot_word    <= word_waits;
      slot_entries <= entries_wait;
    end
  end

  assign entry_write  = commit_entry;
  assign entry_number = slot.number;
  assign entry_data   = slot.entry;

  // PIPELINE HOLD
  // The packer moves a slot only in a cycle without hold. A part toward a
  // busy segment raises the hold as it arrives, so no slot arrives while
  // one still waits in the input slot, and the byte pipeline runs on until
  // the packer actually has output for the busy segment.
  logic hold_next;

  assign hold_next = incoming_blocked || word_waits || entries_wait != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_hold <= 1'b0;
    end else begin
      pipe_hold <= hold_next;
    end
  end

  // WRITE STAGE
  logic [9:0]  write_position;
  logic [2:0]  write_bank;
  logic        write_close;
  logic [63:0] write_word;
  logic        write_clk;

  assign write_position = written[word_segment][9:0];
  assign write_bank     = {word_segment, write_position[1:0]};

  kd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (commit_word),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word  <= slot.word;
    write_close <= slot.close;
  end

  // READ SEQUENCE
  logic        read_segment;
  logic [9:0]  read_pointer;
  logic [2:0]  reserved;
  logic [10:0] read_limit;
  logic        readable;
  logic        read_last;
  logic [2:0]  read_bank;
  logic        read_conflict;
  logic        read_issue;
  logic        read_advance;
  logic        bypass_ready;
  logic        bypass_take;
  logic        captured_take;

  assign read_limit    = written[read_segment];
  assign readable      = read_limit != {1'b0, read_pointer};
  assign read_last     = closed[read_segment] && read_limit == {1'b0, read_pointer} + 11'd1;
  assign read_bank     = {read_segment, read_pointer[1:0]};
  assign read_conflict = commit_word && write_bank == read_bank;

  // Words read and not yet sent sit in consecutive banks, so each waits in
  // its own capture register until it is sent. Four of them keep one word
  // per cycle going although the room is counted from registers only.
  assign read_issue    = readable
                       && reserved != 3'(READ_DEPTH)
                       && !read_conflict
                       && !bypass_ready;
  assign bypass_take   = data_take && bypass_ready;
  assign captured_take = data_take && !bypass_ready;
  assign read_advance  = read_issue || bypass_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_segment <= 1'b0;
      read_pointer <= '0;
      reserved     <= '0;
    end else begin
      if (read_advance) begin
        if (read_last) begin
          read_segment <= !read_segment;
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 10'd1;
        end
      end
      reserved <= reserved + 3'(read_issue) - 3'(captured_take);
    end
  end

  // BYPASS
  // The last word written goes to the egress from the write stage when it is
  // next in line, and waits there until taken or overwritten. A new word is
  // next in line when the word before it leaves through the bypass, or when
  // its segment has no word left to read and no read word is still waiting.
  logic reads_finishing;
  logic bypass_next;

  assign reads_finishing = reserved == 3'd0 || (reserved == 3'd1 && captured_take);

  always_comb begin
    if (commit_word) begin
      bypass_next = (bypass_take && word_segment == (read_segment ^ read_last))
                 || (word_segment == read_segment && !readable && reads_finishing);
    end else begin
      bypass_next = bypass_ready && !data_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_ready <= 1'b0;
    end else begin
      bypass_ready <= bypass_next;
    end
  end

  // READ PIPELINE
  logic       access_valid;
  logic [2:0] access_bank;
  logic       return_valid;
  logic [2:0] return_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_bank  <= '0;
      return_valid <= 1'b0;
      return_bank  <= '0;
    end else begin
      access_valid <= read_issue;
      access_bank  <= read_bank;
      return_valid <= access_valid;
      return_bank  <= access_bank;
    end
  end

  // SEND SEQUENCE
  logic [2:0] send_bank;  // bank of the next word to send
  logic [2:0] send_bank_next;
  logic       send_segment;
  logic [7:0] bank_ready;
  logic [7:0] bank_ready_next;
  logic [7:0] bank_last;
  logic       head_ready;

  assign send_segment = send_bank[2];

  always_comb begin
    send_bank_next = send_bank;
    if (data_take) begin
      if (data_last) begin
        send_bank_next = {!send_segment, 2'd0};
      end else begin
        send_bank_next = {send_segment, send_bank[1:0] + 2'd1};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (return_valid && return_bank == 3'(b)) begin
        bank_ready_next[b] = 1'b1;
      end else if (captured_take && send_bank == 3'(b)) begin
        bank_ready_next[b] = 1'b0;
      end else begin
        bank_ready_next[b] = bank_ready[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_bank  <= 3'd0;
      bank_ready <= '0;
      bank_last  <= '0;
      head_ready <= 1'b0;
    end else begin
      send_bank  <= send_bank_next;
      bank_ready <= bank_ready_next;
      head_ready <= bank_ready_next[send_bank_next];
      for (int b = 0; b < 8; b++) begin
        if (read_issue && read_bank == 3'(b)) begin
          bank_last[b] <= read_last;
        end
      end
    end
  end

  // BANKS
  logic [63:0] bank_capture [8];

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic        write_select;
    logic        read_select;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] read_data;
    logic        capture_clk;
    logic [63:0] captured;

    assign write_select = commit_word && write_bank == 3'(b);
    assign read_select  = read_issue && read_bank == 3'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write  <= 1'b0;
      end else begin
        enable <= write_select || read_select;
        write  <= write_select;
      end
    end

    // The address follows the read pointer unless the bank is written, so
    // only the write decision steers it.
    always_ff @(posedge clk) begin
      address <= write_select ? write_position[9:2] : read_pointer[9:2];
    end

    kd_sram_bank u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_word),
      .read_data  (read_data)
    );

    // Bank outputs go straight into capture flops, since the access time
    // leaves no room for a mux.
    kd_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (return_valid && return_bank == 3'(b)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_data;
    end

    assign bank_capture[b] = captured;
  end

  // BANK PAIRS
  // Each pair selects between its own two capture registers in its channel,
  // and only the pair word leaves the channel toward the egress. The keep
  // attribute stops synthesis from merging the two mux levels into one.
  logic [63:0] pair_word [4];

  for (genvar p = 0; p < 4; p++) begin : gen_pair
    (* keep *) logic [63:0] selected;

    assign selected     = send_bank[0] ? bank_capture[2 * p + 1] : bank_capture[2 * p];
    assign pair_word[p] = selected;
  end

  // EGRESS WORD
  assign data_valid   = head_ready || bypass_ready;
  assign data_word    = bypass_ready ? write_word : pair_word[send_bank[2:1]];
  assign data_last    = bypass_ready ? write_close : bank_last[send_bank];
  assign data_segment = send_segment;
  assign data_keep    = data_last ? close_keep[send_segment] : 8'hFF;

  // SEGMENTS
  for (genvar s = 0; s < 2; s++) begin : gen_segment
    (* fsm_encoding = "none" *) logic [1:0] state;
    logic word_here;
    logic touched;
    logic closing;
    logic data_done;
    logic leave;

    assign word_here = commit_word && word_segment == 1'(s);
    assign touched   = word_here || commit_entry[s];
    assign closing   = word_here && slot.close;
    assign data_done = data_take && data_last && send_segment == 1'(s);
    assign leave     = read_advance && read_last && read_segment == 1'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= SEGMENT_FREE;
      end else begin
        case (state)
          SEGMENT_FREE: begin
            if (closing) begin
              state <= SEGMENT_DRAINING;
            end else if (touched) begin
              state <= SEGMENT_FILLING;
            end
          end
          SEGMENT_FILLING: begin
            if (closing) begin
              state <= SEGMENT_DRAINING;
            end
          end
          SEGMENT_DRAINING: begin
            if (data_done) begin
              state <= SEGMENT_TRAILER;
            end
          end
          SEGMENT_TRAILER: begin
            if (trailer_done[s]) begin
              state <= SEGMENT_FREE;
            end
          end
          default: begin
            state <= SEGMENT_FREE;
          end
        endcase
      end
    end

    // Word count and close flag belong to the read side once the last
    // word has been read, so they clear there.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written[s]    <= '0;
        closed[s]     <= 1'b0;
        close_keep[s] <= 8'hFF;
      end else begin
        if (leave) begin
          written[s] <= '0;
          closed[s]  <= 1'b0;
        end else if (word_here) begin
          written[s] <= written[s] + 11'd1;
          closed[s]  <= slot.close;
        end
        if (closing) begin
          close_keep[s] <= slot.keep;
        end
      end
    end

    assign writable[s]        = state == SEGMENT_FREE || state == SEGMENT_FILLING;
    assign writable_next[s]   = writable[s] && !closing;
    assign settled[s]         = state == SEGMENT_DRAINING || state == SEGMENT_TRAILER;
    assign segment_busy[s]    = state != SEGMENT_FREE;
    assign trailer_pending[s] = state == SEGMENT_TRAILER;
  end

  // FILL LEVEL
  logic [11:0] fill_next;

  always_comb begin
    case ({commit_word, data_take})
      2'b10: fill_next = fill_level + 12'd1;
      2'b01: fill_next = fill_level - 12'd1;
      default: fill_next = fill_level;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_level    <= '0;
      staging_empty <= 1'b1;
    end else begin
      fill_level    <= fill_next;
      staging_empty <= fill_level == 12'd0 && settled == 2'b00;
    end
  end

  // Index words wait while any data word taken from the packer is unsent,
  // from the cycle it arrives, so that they never take the credit it needs.
  // A word that waits for its segment's trailer must not hold them up.
  assign data_pending = fill_level != 12'd0 || commit_word || word_accept;

endmodule
