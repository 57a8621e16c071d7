package kd_model_pkg;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        segment;
  } kd_word_t;

  typedef struct {
    int           kind;
    byte unsigned data[$];
  } kd_record_t;

  // ENCODER MODEL

  class kd_model;

    localparam int BUCKETS = 512;
    localparam int MAX_WAYS = 3;
    localparam int WINDOW_BYTES = 1024;
    localparam int MAX_DISTANCE = 1020;
    localparam int COMPARE_BYTES = 4;
    localparam int MIN_COPY = 2;
    localparam int MAX_COPY = 271;
    localparam int CHECK_BYTES = 32;
    localparam int RETURN_MARGIN = 16;
    localparam int SEGMENT_WORDS = 1024;
    localparam int SEGMENT_ENTRIES = 256;
    localparam int REGISTER_CONTROL = 1;
    localparam logic [15:0] CONTROL_RESET = 16'h0003;

    localparam int KIND_DATA = 0;
    localparam int KIND_FILE_MARK = 1;

    localparam logic [3:0] CODE_END = 4'd0;
    localparam logic [3:0] CODE_END_FLUSH = 4'd1;
    localparam logic [3:0] CODE_FILE_MARK = 4'd2;
    localparam logic [3:0] CODE_SCHEME_LZ = 4'd3;
    localparam logic [3:0] CODE_SCHEME_RAW = 4'd4;

    localparam logic [7:0] FLAG_START = 8'h01;
    localparam logic [7:0] FLAG_END = 8'h02;
    localparam logic [7:0] FLAG_FILE_MARK = 8'h04;
    localparam logic [7:0] FLAG_FLUSHED = 8'h08;
    localparam logic [7:0] FLAG_EMPTY = 8'h10;

    kd_word_t data_words[$];
    kd_word_t index_words[$];
    int records_done;
    longint unsigned last_record_bits;  // latest record, end control included, padding excluded

    int ways;
    logic [15:0] control;

    // head table, way w of bucket b at b * MAX_WAYS + w
    int bucket_count[];
    int bucket_address[];

    // current record and its match results
    byte unsigned record[$];
    int record_size;
    bit match_usable[];
    int match_distance[];
    int match_length[];

    // encoder
    int scheme;
    bit passthrough;
    int lz_bits;
    int raw_bits;
    int accounted_bytes;

    // packer
    logic [63:0] accumulator;
    int accumulator_bits;
    bit segment;
    int segment_words;
    logic [47:0] segment_entries[$];
    bit record_open;
    bit record_started_here;
    int piece_word;
    int piece_bit;
    longint unsigned record_bits;

    function new(int ways = 2);
      if (ways < 1 || ways > MAX_WAYS)
        $fatal(1, "kd_model takes 1 to %0d ways, not %0d", MAX_WAYS, ways);
      this.ways = ways;
      bucket_count = new[BUCKETS];
      bucket_address = new[BUCKETS * MAX_WAYS];
      match_usable = new[MAX_WAYS];
      match_distance = new[MAX_WAYS];
      match_length = new[MAX_WAYS];
      reset();
    endfunction

    function void reset();
      foreach (bucket_count[i])
        bucket_count[i] = 0;
      foreach (bucket_address[i])
        bucket_address[i] = 0;

      control = CONTROL_RESET;
      data_words.delete();
      index_words.delete();
      records_done = 0;
      last_record_bits = 0;

      accumulator = 0;
      accumulator_bits = 0;
      segment = 0;
      segment_words = 0;
      segment_entries.delete();
      record_open = 0;
      record_started_here = 0;
      piece_word = 0;
      piece_bit = 0;
    endfunction

    function void write_register(int address, int value);
      if (address == REGISTER_CONTROL)
        control = 16'(value);
    endfunction

    function int unsigned open_segment_words();
      return segment_words;
    endfunction

    // Bits that the record would take now, end control included and padding
    // excluded. The end code doesn't change the length, so a fresh packer will do.
    function longint unsigned encoded_bits(byte unsigned data[$]);
      kd_model trial;

      trial = new(ways);
      trial.bucket_count = bucket_count;
      trial.bucket_address = bucket_address;
      trial.control = control;
      trial.push_data_record(data);
      return trial.last_record_bits;
    endfunction

    // Symbol bits of an N-byte record can't exceed 9 per byte, plus a switch of at
    // most 13 bits per 32 accounted bytes and the end control. Switches alternate
    // between 9 and 13 bits, so switches and end control together stay within
    // 11 * floor(N / 32) + 11 bits. Alternating 32 distinct bytes with 32 bytes of
    // 0xFF comes within a few bits of it.
    static function longint unsigned worst_case_bits(longint unsigned bytes, bit passthrough_enable = 1);
      if (passthrough_enable)
        return 9 * bytes + 11 * (bytes / 32) + 11;
      return 9 * bytes + 9;
    endfunction

    // MATCH SEARCH

    function int hash(int q);
      logic [7:0] first;
      logic [7:0] second;
      logic [7:0] third;
      logic [8:0] value;

      first = record[q];
      second = record[q + 1];
      third = record[q + 2];
      value = {first, 1'b0} ^ {1'b0, second} ^ {third[3:0], third[7:3]};
      return int'(value);
    endfunction

    function void search(int q);
      int bucket;
      int count;
      int address;
      bit write_slot;
      int candidate;
      int distance;
      int span;
      int limit;
      int length;

      for (int w = 0; w < MAX_WAYS; w++) begin
        match_usable[w] = 0;
        match_distance[w] = 0;
        match_length[w] = 0;
      end
      if (q > record_size - 3)
        return;

      bucket = hash(q);
      count = bucket_count[bucket];
      address = q % WINDOW_BYTES;
      write_slot = q % 4 == 3;

      // candidates
      for (int w = 0; w < count; w++) begin
        candidate = bucket_address[bucket * MAX_WAYS + w];
        distance = (address - candidate + WINDOW_BYTES) % WINDOW_BYTES;
        match_distance[w] = distance;
        if (distance >= 1 && distance <= q && distance <= MAX_DISTANCE) begin
          span = write_slot ? COMPARE_BYTES - candidate % 4 : COMPARE_BYTES;
          limit = span < record_size - q ? span : record_size - q;
          length = 0;
          while (length < limit && record[q + length] == record[q - distance + length])
            length++;
          match_usable[w] = 1;
          match_length[w] = length;
        end
      end

      // insert
      for (int w = ways - 1; w > 0; w--)
        bucket_address[bucket * MAX_WAYS + w] = bucket_address[bucket * MAX_WAYS + w - 1];
      bucket_address[bucket * MAX_WAYS] = address;
      bucket_count[bucket] = count < ways ? count + 1 : ways;
    endfunction

    // PACKER

    // A full word is written when the next bit arrives or the record ends, so that
    // a record ending on a segment's last word gets its entry in that segment.
    function void put_bits(logic [63:0] value, int count);
      for (int i = count - 1; i >= 0; i--) begin
        if (accumulator_bits == 64)
          write_word(0);
        accumulator = {accumulator[62:0], value[i]};
        accumulator_bits++;
      end
      record_bits += longint'(count);
    endfunction

    function void write_word(bit flush);
      kd_word_t word;
      int used_bytes;

      used_bytes = (accumulator_bits + 7) / 8;
      word.data = accumulator << (64 - accumulator_bits);
      word.keep = 8'hFF << (8 - used_bytes);
      word.last = 0;
      word.segment = segment;
      data_words.push_back(word);
      segment_words++;
      accumulator = 0;
      accumulator_bits = 0;
      if (flush || segment_words == SEGMENT_WORDS)
        close_segment();
    endfunction

    function void add_entry(logic [7:0] flags, int bytes);
      logic [9:0] word_offset;
      logic [5:0] bit_offset;
      logic [23:0] byte_count;

      word_offset = 10'(piece_word);
      bit_offset = 6'(piece_bit);
      byte_count = 24'(bytes);
      segment_entries.push_back({flags, word_offset, bit_offset, byte_count});
    endfunction

    function void close_segment();
      kd_word_t word;
      logic [7:0] number;

      // piece of a record still open
      if (record_open) begin
        add_entry(record_started_here ? FLAG_START : 8'h00, 0);
        record_started_here = 0;
        piece_word = 0;
        piece_bit = 0;
      end

      word = data_words.pop_back();
      word.last = 1;
      data_words.push_back(word);

      // trailer
      foreach (segment_entries[n]) begin
        number = 8'(n);
        word.data = {8'h00, number, segment_entries[n]};
        word.keep = 8'hFF;
        word.last = (n == segment_entries.size() - 1);
        word.segment = segment;
        index_words.push_back(word);
      end

      segment_entries.delete();
      segment = !segment;
      segment_words = 0;
    endfunction

    // ENCODER

    function void begin_record();
      record_open = 1;
      record_started_here = 1;
      piece_word = segment_words;
      piece_bit = accumulator_bits;
      record_bits = 0;

      scheme = 1;
      passthrough = control[1];
      lz_bits = 0;
      raw_bits = 0;
      accounted_bytes = 0;
    endfunction

    function void put_control(logic [3:0] code);
      if (scheme == 1)
        put_bits(64'({5'b11111, code}), 9);
      else
        put_bits(64'({8'hFF, 1'b1, code}), 13);
    endfunction

    function void put_raw(byte unsigned value);
      if (value == 8'hFF)
        put_bits(64'h1FE, 9);
      else
        put_bits(64'(value), 8);
    endfunction

    function int raw_cost(byte unsigned value);
      return value == 8'hFF ? 9 : 8;
    endfunction

    function int count_bits(int length);
      if (length == 2)
        return 2;
      if (length <= 4)
        return 3;
      if (length <= 8)
        return 4;
      if (length <= 16)
        return 6;
      return 12;
    endfunction

    function void put_copy(int length, int distance);
      logic [7:0] extra;
      logic [9:0] displacement;

      extra = 0;
      displacement = 10'(distance);
      put_bits(64'b1, 1);
      if (length == 2) begin
        put_bits(64'b00, 2);
      end else if (length <= 4) begin
        extra = 8'(length - 3);
        put_bits(64'({2'b01, extra[0]}), 3);
      end else if (length <= 8) begin
        extra = 8'(length - 5);
        put_bits(64'({2'b10, extra[1:0]}), 4);
      end else if (length <= 16) begin
        extra = 8'(length - 9);
        put_bits(64'({3'b110, extra[2:0]}), 6);
      end else begin
        extra = 8'(length - 17);
        put_bits(64'({4'b1110, extra}), 12);
      end
      put_bits(64'(displacement), 10);
    endfunction

    // The switch control follows the symbol whose accounting decided it, in the
    // scheme that was in force for that symbol.
    function void account(int lz, int raw, int bytes);
      lz_bits += lz;
      raw_bits += raw;
      accounted_bytes += bytes;
      if (accounted_bytes >= CHECK_BYTES) begin
        if (scheme == 1 && passthrough && lz_bits > raw_bits) begin
          put_control(CODE_SCHEME_RAW);
          scheme = 2;
        end else if (scheme == 2 && lz_bits + RETURN_MARGIN < raw_bits) begin
          put_control(CODE_SCHEME_LZ);
          scheme = 1;
        end
        lz_bits = 0;
        raw_bits = 0;
        accounted_bytes = 0;
      end
    endfunction

    function void complete_copy(int start, int length, int distance);
      int raw;

      if (scheme == 1)
        put_copy(length, distance);
      raw = 0;
      for (int i = start; i < start + length; i++)
        raw += raw_cost(record[i]);
      account(1 + count_bits(length) + 10, raw, length);
    endfunction

    // The end control has the same length whatever its code, so the segment that
    // takes its last bit, and with it the 256th-entry flush, is known beforehand.
    function void end_record(int kind, bit flush_requested, int bytes);
      int control_bits;
      int room;
      bit flushed;
      logic [3:0] code;
      logic [7:0] flags;

      control_bits = scheme == 1 ? 9 : 13;
      room = (SEGMENT_WORDS - segment_words) * 64 - accumulator_bits;
      flushed = kind == KIND_FILE_MARK || flush_requested;
      if (control_bits <= room && segment_entries.size() == SEGMENT_ENTRIES - 1)
        flushed = 1;

      if (kind == KIND_FILE_MARK)
        code = CODE_FILE_MARK;
      else if (flushed)
        code = CODE_END_FLUSH;
      else
        code = CODE_END;
      put_control(code);
      record_open = 0;

      // end entry
      flags = FLAG_END;
      if (record_started_here)
        flags |= FLAG_START;
      if (kind == KIND_FILE_MARK)
        flags |= FLAG_FILE_MARK;
      if (flushed)
        flags |= FLAG_FLUSHED;
      if (kind == KIND_DATA && bytes == 0)
        flags |= FLAG_EMPTY;
      add_entry(flags, bytes);
      records_done++;
      last_record_bits = record_bits;

      if (flushed)
        write_word(1);
      else if (accumulator_bits == 64)
        write_word(0);
    endfunction

    function void push_data_record(byte unsigned data[$]);
      bit flush_requested;
      bit copy_running;
      int copy_start;
      int copy_distance;
      int copy_length;
      int copy_end;
      int extension;
      int best_way;
      int best_length;

      record = data;
      record_size = data.size();
      flush_requested = control[0];
      begin_record();
      copy_running = 0;
      copy_start = 0;
      copy_distance = 0;
      copy_length = 0;
      copy_end = 0;

      for (int q = 0; q < record_size; q++) begin
        search(q);

        // chain or complete the running copy
        if (copy_running && q == copy_end) begin
          extension = 0;
          if (copy_length < MAX_COPY) begin
            for (int w = 0; w < ways; w++) begin
              if (extension == 0 && match_usable[w] && match_distance[w] == copy_distance && match_length[w] >= 1)
                extension = match_length[w] < MAX_COPY - copy_length ? match_length[w] : MAX_COPY - copy_length;
            end
          end
          if (extension > 0) begin
            copy_length += extension;
            copy_end = q + extension;
          end else begin
            copy_running = 0;
            complete_copy(copy_start, copy_length, copy_distance);
          end
        end

        // decide a free position
        if (copy_running) begin
          if (scheme == 2)
            put_raw(record[q]);
        end else begin
          best_way = 0;
          best_length = 0;
          for (int w = 0; w < ways; w++) begin
            if (match_usable[w] && match_length[w] > best_length) begin
              best_way = w;
              best_length = match_length[w];
            end
          end
          if (best_length >= MIN_COPY) begin
            copy_running = 1;
            copy_start = q;
            copy_distance = match_distance[best_way];
            copy_length = best_length;
            copy_end = q + best_length;
            if (scheme == 2)
              put_raw(record[q]);
          end else begin
            if (scheme == 1)
              put_bits(64'({1'b0, record[q]}), 9);
            else
              put_raw(record[q]);
            account(9, raw_cost(record[q]), 1);
          end
        end
      end

      if (copy_running)
        complete_copy(copy_start, copy_length, copy_distance);
      end_record(KIND_DATA, flush_requested, record_size);
    endfunction

    function void push_file_mark();
      begin_record();
      end_record(KIND_FILE_MARK, 1, 0);
    endfunction

  endclass

  // DECODER

  class kd_decoder;

    localparam int LONGEST_COUNT = 271;

    kd_record_t records[$];
    int errors;
    string last_error;

    // stream bit positions of every decoded record
    longint unsigned record_first_bits[$];
    longint unsigned record_end_bits[$];
    int record_end_codes[$];

    logic [63:0] words[$];
    logic [7:0] keeps[$];
    longint unsigned first_word;
    longint unsigned cursor;
    longint unsigned padded_word;
    bit padded_valid;

    int scheme;
    int symbols;
    longint unsigned first_bit;
    byte unsigned bytes[$];

    function new();
      reset();
    endfunction

    function void reset();
      records.delete();
      errors = 0;
      last_error = "";
      record_first_bits.delete();
      record_end_bits.delete();
      record_end_codes.delete();
      words.delete();
      keeps.delete();
      first_word = 0;
      cursor = 0;
      padded_word = 0;
      padded_valid = 0;
      scheme = 1;
      symbols = 0;
      first_bit = 0;
      bytes.delete();
    endfunction

    function void push_data_word(logic [63:0] data, logic [7:0] keep);
      words.push_back(data);
      keeps.push_back(keep);
      while (decode_symbol())
        retire_words();
    endfunction

    function void fail(string message);
      errors++;
      last_error = $sformatf("bit %0d, record %0d: %s", cursor, records.size(), message);
    endfunction

    // BIT ACCESS

    function longint unsigned available();
      return (first_word + longint'(words.size())) * 64 - cursor;
    endfunction

    function logic [63:0] field(longint unsigned position, int count);
      logic [63:0] value;
      logic [63:0] word;
      longint unsigned bit_position;

      value = 0;
      for (int i = 0; i < count; i++) begin
        bit_position = position + longint'(i);
        word = words[bit_position / 64 - first_word];
        value = {value[62:0], word[6'(63 - bit_position % 64)]};
      end
      return value;
    endfunction

    function void retire_words();
      while ((first_word + 1) * 64 <= cursor) begin
        if (!(padded_valid && padded_word == first_word) && keeps[0] != 8'hFF)
          fail($sformatf("word %0d has keep %02h without a flush", first_word, keeps[0]));
        void'(words.pop_front());
        void'(keeps.pop_front());
        first_word++;
      end
    endfunction

    // RECORDS

    function void finish_record(int kind, int code);
      kd_record_t item;

      item.kind = kind;
      item.data = bytes;
      records.push_back(item);
      record_first_bits.push_back(first_bit);
      record_end_bits.push_back(cursor);
      record_end_codes.push_back(code);
      bytes.delete();
      scheme = 1;
      symbols = 0;
    endfunction

    function void skip_padding();
      longint unsigned word;
      int used_bits;
      int used_bytes;
      logic [7:0] expected;

      if (cursor % 64 == 0)
        return;
      word = cursor / 64;
      used_bits = int'(cursor % 64);
      used_bytes = (used_bits + 7) / 8;
      expected = 8'hFF << (8 - used_bytes);
      if (keeps[word - first_word] != expected)
        fail($sformatf("padded word %0d has keep %02h, expected %02h", word, keeps[word - first_word], expected));
      if (field(cursor, 64 - used_bits) != 0)
        fail("padding is not zero");
      padded_word = word;
      padded_valid = 1;
      cursor = (word + 1) * 64;
    endfunction

    function void control(int code);
      case (code)
        0: finish_record(0, code);
        1: begin
          finish_record(0, code);
          skip_padding();
        end
        2: begin
          if (symbols != 1 || bytes.size() != 0)
            fail("file mark inside a record");
          finish_record(1, code);
          skip_padding();
        end
        3: begin
          if (scheme == 1)
            fail("switch to the scheme already in force");
          scheme = 1;
        end
        4: begin
          if (scheme == 2)
            fail("switch to the scheme already in force");
          scheme = 2;
        end
        default: fail($sformatf("reserved control code %0d", code));
      endcase
    endfunction

    function void copy(int count, int displacement);
      if (count > LONGEST_COUNT)
        fail($sformatf("count %0d above %0d", count, LONGEST_COUNT));
      if (displacement == 0 || displacement > bytes.size()) begin
        fail($sformatf("displacement %0d with %0d bytes decoded", displacement, bytes.size()));
        return;
      end
      for (int i = 0; i < count; i++)
        bytes.push_back(bytes[bytes.size() - displacement]);
    endfunction

    // SYMBOL PARSE

    // A symbol is taken only when all its bits are present, so a symbol cut by a
    // word boundary waits for the next word.
    function bit decode_symbol();
      longint unsigned have;
      longint unsigned length;
      int count;
      int displacement;
      int code;
      logic [7:0] value;

      have = available();
      if (have == 0)
        return 0;
      if (symbols == 0)
        first_bit = cursor;

      if (scheme == 2) begin
        if (have < 8)
          return 0;
        value = 8'(field(cursor, 8));
        if (value != 8'hFF) begin
          cursor += 8;
          symbols++;
          bytes.push_back(value);
          return 1;
        end
        if (have < 9)
          return 0;
        if (field(cursor + 8, 1) == 0) begin
          cursor += 9;
          symbols++;
          bytes.push_back(8'hFF);
          return 1;
        end
        if (have < 13)
          return 0;
        code = int'(field(cursor + 9, 4));
        cursor += 13;
        symbols++;
        control(code);
        return 1;
      end

      // literal
      if (field(cursor, 1) == 0) begin
        if (have < 9)
          return 0;
        value = 8'(field(cursor + 1, 8));
        cursor += 9;
        symbols++;
        bytes.push_back(value);
        return 1;
      end

      // count code or control
      if (have < 3)
        return 0;
      case (field(cursor + 1, 2))
        0: begin
          length = 3;
          count = 2;
        end
        1: begin
          length = 4;
          if (have < length)
            return 0;
          count = 3 + int'(field(cursor + 3, 1));
        end
        2: begin
          length = 5;
          if (have < length)
            return 0;
          count = 5 + int'(field(cursor + 3, 2));
        end
        default: begin
          if (have < 4)
            return 0;
          if (field(cursor + 3, 1) == 0) begin
            length = 7;
            if (have < length)
              return 0;
            count = 9 + int'(field(cursor + 4, 3));
          end else begin
            if (have < 5)
              return 0;
            if (field(cursor + 4, 1) == 0) begin
              length = 13;
              if (have < length)
                return 0;
              count = 17 + int'(field(cursor + 5, 8));
            end else begin
              if (have < 9)
                return 0;
              code = int'(field(cursor + 5, 4));
              cursor += 9;
              symbols++;
              control(code);
              return 1;
            end
          end
        end
      endcase

      if (have < length + 10)
        return 0;
      displacement = int'(field(cursor + length, 10));
      cursor += length + 10;
      symbols++;
      copy(count, displacement);
      return 1;
    endfunction

  endclass

endpackage
