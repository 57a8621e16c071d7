`timescale 1ns / 1ps

module kd_tb;

  import kd_model_pkg::*;

  // SETTINGS
  localparam int MODEL_WAYS = 2;
  localparam real SERVO_PERIOD_NS = 20.0;
  localparam int LATENCY_LIMIT = 26;
  localparam int CREDIT_LIMIT = 255;
  localparam int ERROR_LIMIT = 10;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 512;
  localparam int LINK_TIMEOUT = 800;
  localparam int LINK_LIMIT = 520;

  localparam int KIND_DATA = 0;
  localparam int KIND_FILEMARK = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_RESERVED = 3;

  localparam int KEEP_FULL = 0;
  localparam int KEEP_RANDOM = 1;

  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_STEP_BASE = 'h02;
  localparam int ADDRESS_STEP_SHIFT = 'h03;
  localparam int ADDRESS_STEP_HYST = 'h04;
  localparam int ADDRESS_STEP_DWELL = 'h05;
  localparam int ADDRESS_STATUS = 'h08;
  localparam int ADDRESS_RECORDS = 'h09;
  localparam int ADDRESS_BYTES_IN = 'h0A;
  localparam int ADDRESS_WORDS_OUT = 'h0B;
  localparam int ADDRESS_FILL = 'h0C;
  localparam int ADDRESS_RESERVED_BEATS = 'h0D;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_servo = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_servo_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        host_tvalid = 1'b0;
  logic        host_tready;
  logic        host_link_up;
  logic [31:0] host_tdata = 32'h0;
  logic [3:0]  host_tkeep = 4'h0;
  logic        host_tlast = 1'b0;
  logic [1:0]  host_ttype = 2'd0;
  logic        fmt_tvalid;
  logic [63:0] fmt_tdata;
  logic [7:0]  fmt_tkeep;
  logic        fmt_tlast;
  logic [1:0]  fmt_ttype;
  logic        fmt_tsegment;
  logic        fmt_link_up;
  logic        fmt_credit = 1'b0;
  logic [2:0]  servo_speed_step;
  logic [3:0]  servo_status;

  kediri_dce dut (
    .clk_core         (clk_core),
    .clk_servo        (clk_servo),
    .rst_core_n       (rst_core_n),
    .rst_servo_n      (rst_servo_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .host_tvalid      (host_tvalid),
    .host_tready      (host_tready),
    .host_link_up     (host_link_up),
    .host_tdata       (host_tdata),
    .host_tkeep       (host_tkeep),
    .host_tlast       (host_tlast),
    .host_ttype       (host_ttype),
    .fmt_tvalid       (fmt_tvalid),
    .fmt_tdata        (fmt_tdata),
    .fmt_tkeep        (fmt_tkeep),
    .fmt_tlast        (fmt_tlast),
    .fmt_ttype        (fmt_ttype),
    .fmt_tsegment     (fmt_tsegment),
    .fmt_link_up      (fmt_link_up),
    .fmt_credit       (fmt_credit),
    .servo_speed_step (servo_speed_step),
    .servo_status     (servo_status)
  );

  // RUN OPTIONS
  real   period_ns = 8.333;
  int    seed = 1;
  string test_name = "workload";

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The servo clock starts at an odd offset so that its edges walk across
  // the core period.
  initial begin
    #3.7;
    forever begin
      #(SERVO_PERIOD_NS / 2.0);
      clk_servo = ~clk_servo;
    end
  end

  // RUN RECORDS
  class record_tracker;
    int      first_word;
    int      last_word;
    int      bytes;
    bit      aligned;
    longint  last_beat_cycle;

    function new();
      first_word = 0;
      last_word = 0;
      bytes = 0;
      aligned = 1'b0;
      last_beat_cycle = -1;
    endfunction
  endclass

  class host_packet;
    int            kind;
    byte unsigned  bytes[$];
    logic [31:0]   beat_data[$];
    logic [3:0]    beat_keep[$];
    logic [1:0]    beat_type[$];
    int            beat_gap[$];
    int            gap_after;
    bit            measure;
    bit            command_write[$];
    int            command_address[$];
    int            command_value[$];
    record_tracker tracker;
    int            ordinal;
    int            settings[5];

    function new(int packet_kind);
      kind = packet_kind;
      gap_after = 0;
      measure = 1'b0;
      tracker = null;
      ordinal = -1;
      foreach (settings[i]) settings[i] = 0;
    endfunction
  endclass

  class status_expect;
    int          address;
    logic [15:0] value;
    logic [15:0] mask;

    function new(int read_address, logic [15:0] read_value, logic [15:0] read_mask);
      address = read_address;
      value = read_value;
      mask = read_mask;
    endfunction
  endclass

  // GENERAL STATE
  longint unsigned stimulus_state = 64'h1;
  longint unsigned timing_state = 64'h2;
  longint          cycle = 0;
  int              errors = 0;
  bit              monitor_on = 1'b0;
  bit              servo_monitor_on = 1'b0;

  kd_model   model;
  kd_decoder decoder;
  int        decoder_errors_seen = 0;

  // HOST STATE
  localparam int SETTING_ADDRESSES[5] = '{ADDRESS_CONTROL, ADDRESS_STEP_BASE, ADDRESS_STEP_SHIFT, ADDRESS_STEP_HYST, ADDRESS_STEP_DWELL};
  localparam int SETTING_RESETS[5] = '{'h0003, 'h0080, 'h0007, 'h0020, 'h0100};
  host_packet host_order[$];
  host_packet host_records[$];
  int         intended[5] = SETTING_RESETS;
  host_packet host_queue[$];
  host_packet current_packet = null;
  int         beat_index = 0;
  int         beat_wait = 0;
  int         gap_left = 0;
  bit         host_enable = 1'b0;
  bit         host_random_drive = 1'b0;
  int         bubble_percent = 0;
  bit         host_link_seen = 1'b0;
  longint     host_stall_cycles = 0;
  int         packets_sent = 0;
  int         link_losses = 0;

  // THROUGHPUT WINDOW
  bit     window_started = 1'b0;
  longint window_first_cycle = 0;
  longint window_last_cycle = 0;
  longint window_bytes = 0;
  longint window_total_bytes = 0;

  // EXPECTED OUTPUT
  host_packet    model_log[$];
  host_packet    decode_expected[$];
  record_tracker trackers[$];
  status_expect  expected_status[$];
  int            data_popped = 0;
  bit            stream_aligned = 1'b1;

  // RECORDS ON TAPE
  host_packet    decoded_open[$];
  int            trailer_ends[2] = '{0, 0};
  int            tape_count = 0;
  int            trailer_entries[2] = '{0, 0};
  int            trailers_seen = 0;
  int            longest_trailer = 0;

  // TRAILER START
  // Per segment: 1 once its last data word has left the ports, 0 until then,
  // -1 after a link loss, when the order since the last close is not known.
  localparam int TRAILER_GAP = 5;
  int            segment_data_ended[2] = '{0, 0};
  longint        segment_last_data_cycle[2] = '{0, 0};
  int            trailer_gap_count = 0;
  longint        trailer_gap_min = 0;

  // REGISTER SHADOW
  int          record_count = 0;
  longint      byte_count = 0;
  int          reserved_count = 0;
  bit          reserved_seen = 1'b0;
  logic [15:0] reg_control = 16'h0003;
  logic [15:0] reg_step_base = 16'h0080;
  logic [15:0] reg_step_shift = 16'h0007;
  logic [15:0] reg_step_hyst = 16'h0020;
  logic [15:0] reg_step_dwell = 16'h0100;
  logic [15:0] status_known_mask = 16'h0000;
  logic [15:0] status_known_value = 16'h0000;
  bit          fill_known = 1'b0;

  // LATENCY AND EXPANSION
  bit latency_assert = 1'b0;
  int latency_max = 0;
  int latency_count = 0;
  int expansion_count = 0;
  int expansion_worst_permille = 0;

  // FORMATTER STATE
  int     outstanding = 0;
  bit     credit_always = 1'b0;
  int     credit_budget = 0;
  int     credit_trickle = 0;
  bit     credit_noise = 1'b0;
  bit     credit_stalled = 1'b0;
  bit     fmt_link_previous = 1'b0;
  longint data_words_seen = 0;
  longint index_words_seen = 0;
  longint status_words_seen = 0;

  // RESET STATE
  int      core_reset_edges = 0;
  int      servo_reset_edges = 0;
  int      core_resets = 0;
  int      servo_resets = 0;
  realtime servo_release_time = 0.0;
  int      step_jump_open = 0;
  realtime step_jump_until = 0.0;

  // SERVO STATE
  logic [2:0] step_previous = 3'd0;
  realtime    step_change_time = 0.0;
  int         step_change_value = 0;
  bit         step_change_free = 1'b1;
  int         dwell_minimum = 256;
  bit         link_level = 1'b0;
  realtime    link_change_time = 0.0;
  int         step_changes = 0;

  // TEXT VOCABULARY
  string vocabulary[$] = '{
    "the", "tape", "drive", "record", "block", "data", "of", "and", "to", "a",
    "in", "is", "for", "that", "with", "on", "archive", "file", "volume", "label",
    "header", "trailer", "partition", "customer", "account", "invoice", "total", "amount", "date", "order",
    "shipped", "received", "pending", "backup", "restore", "system", "user", "error", "warning", "status"
  };

  // RANDOM NUMBERS
  function automatic longint unsigned advance(longint unsigned state);
    longint unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic int unsigned draw(int unsigned range);
    stimulus_state = advance(stimulus_state);
    if (range == 0) return 0;
    return stimulus_state[63:32] % range;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(draw(high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    stimulus_state = advance(stimulus_state);
    return stimulus_state[47:16];
  endfunction

  function automatic int unsigned jitter(int unsigned range);
    timing_state = advance(timing_state);
    if (range == 0) return 0;
    return timing_state[63:32] % range;
  endfunction

  // ERRORS
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors in test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fail_now(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // RECORD CONTENTS
  byte unsigned build[$];

  function automatic void add_random(int count);
    repeat (count) build.push_back(byte'(draw(256)));
  endfunction

  function automatic void add_text(int count);
    int    start;
    bit    capital;
    string word;
    byte unsigned letter;
    start = build.size();
    capital = 1'b1;
    while (build.size() - start < count) begin
      if (draw(15) == 0) begin
        repeat (between(1, 5)) build.push_back(byte'("0") + byte'(draw(10)));
      end else begin
        word = vocabulary[draw(vocabulary.size())];
        for (int i = 0; i < word.len(); i++) begin
          letter = word[i];
          if (capital && i == 0) letter = letter - 8'd32;
          build.push_back(letter);
        end
      end
      capital = 1'b0;
      case (draw(12))
        0: begin
          build.push_back(".");
          capital = 1'b1;
        end
        1: build.push_back(",");
        default: ;
      endcase
      build.push_back(draw(20) == 0 ? 8'h0A : 8'h20);
    end
    while (build.size() - start > count) void'(build.pop_back());
  endfunction

  function automatic void add_copy(int start, int distance, int length);
    for (int i = 0; i < length; i++) begin
      if (build.size() - distance >= start) build.push_back(build[build.size() - distance]);
      else build.push_back(byte'(draw(256)));
    end
  endfunction

  // Repeats at every distance class: runs, short periods, distances over the
  // whole window and the ones next to its edge.
  function automatic void add_repetitive(int count);
    int start;
    int period;
    int distance;
    int edge_distances[7] = '{1019, 1020, 1021, 1022, 1023, 1024, 1025};
    start = build.size();
    while (build.size() - start < count) begin
      case (draw(6))
        0: begin
          byte unsigned value;
          value = byte'(draw(4) == 0 ? 0 : draw(256));
          repeat (between(4, 320)) build.push_back(value);
        end
        1: begin
          period = between(2, 12);
          add_random(period);
          add_copy(start, period, between(16, 400));
        end
        2: begin
          distance = between(1, 1023);
          add_copy(start, distance, between(3, 200));
        end
        3: add_random(between(1, 6));
        4: begin
          distance = edge_distances[draw(7)];
          add_copy(start, distance, between(4, 60));
        end
        default: add_text(between(20, 120));
      endcase
    end
    while (build.size() - start > count) void'(build.pop_back());
  endfunction

  function automatic void add_period(int count, int period);
    int start;
    start = build.size();
    add_random(period < count ? period : count);
    add_copy(start, period, count - (build.size() - start));
  endfunction

  function automatic void add_mixed(int count);
    int start;
    start = build.size();
    while (build.size() - start < count) begin
      add_random(between(32, 96));
      if (draw(2) == 0) add_repetitive(between(32, 128));
      else add_text(between(32, 128));
    end
    while (build.size() - start > count) void'(build.pop_back());
  endfunction

  function automatic void add_any(int count);
    case (draw(20))
      0, 1, 2, 3, 4, 5, 6: add_text(count);
      7, 8, 9, 10, 11: add_repetitive(count);
      12, 13, 14, 15: add_random(count);
      default: add_mixed(count);
    endcase
  endfunction

  // PACKETS
  function automatic logic [3:0] low_lanes(int count);
    case (count)
      0: return 4'b0000;
      1: return 4'b0001;
      2: return 4'b0011;
      3: return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [3:0] keep_with(int count);
    logic [3:0] keep;
    if (count >= 4) return 4'hF;
    keep = 4'(draw(16));
    while ($countones(keep) != count) keep = 4'(draw(16));
    return keep;
  endfunction

  function automatic logic [3:0] random_keep();
    case (draw(10))
      0, 1, 2, 3, 4, 5: return 4'hF;
      6: return 4'h0;
      default: return 4'(between(1, 15));
    endcase
  endfunction

  function automatic logic [1:0] later_type(int kind, bit mixed_types);
    if (mixed_types) return 2'(draw(4));
    return 2'(kind);
  endfunction

  function automatic void add_beat(host_packet packet, logic [31:0] data, logic [3:0] keep, logic [1:0] beat_kind);
    packet.beat_data.push_back(data);
    packet.beat_keep.push_back(keep);
    packet.beat_type.push_back(beat_kind);
    packet.beat_gap.push_back(0);
  endfunction

  // Takes the bytes collected in build. A first_count of 0 to 4 sets the
  // bytes of the first beat.
  function automatic host_packet record_packet(int style, bit mixed_types, int first_count = -1);
    host_packet  packet;
    int          index;
    int          total;
    int          remaining;
    logic [3:0]  keep;
    logic [31:0] data;
    bit          last;
    packet = new(KIND_DATA);
    packet.bytes = build;
    build.delete();
    total = packet.bytes.size();
    index = 0;
    forever begin
      remaining = total - index;
      if (first_count >= 0 && index == 0 && packet.beat_data.size() == 0) begin
        keep = low_lanes(first_count < remaining ? first_count : remaining);
      end else if (style == KEEP_FULL) begin
        keep = low_lanes(remaining);
      end else begin
        keep = random_keep();
        if ($countones(keep) > remaining) keep = keep_with(remaining);
      end
      last = (index + $countones(keep) == total);
      if (last && style == KEEP_RANDOM && remaining > 0 && draw(16) == 0) last = 1'b0;
      data = random_word();
      for (int lane = 0; lane < 4; lane++) begin
        if (keep[lane]) begin
          data[8*lane +: 8] = packet.bytes[index];
          index++;
        end
      end
      add_beat(packet, data, keep, packet.beat_data.size() == 0 ? 2'(KIND_DATA) : later_type(KIND_DATA, mixed_types));
      if (last) break;
    end
    return packet;
  endfunction

  function automatic host_packet filemark_packet(int style, bit mixed_types);
    host_packet packet;
    int         beats;
    packet = new(KIND_FILEMARK);
    beats = (style == KEEP_RANDOM && draw(4) == 0) ? between(2, 3) : 1;
    for (int i = 0; i < beats; i++) begin
      if (style == KEEP_RANDOM) add_beat(packet, random_word(), 4'(draw(16)), i == 0 ? 2'(KIND_FILEMARK) : later_type(KIND_FILEMARK, mixed_types));
      else add_beat(packet, 32'h0, 4'h0, 2'(KIND_FILEMARK));
    end
    return packet;
  endfunction

  function automatic host_packet reserved_packet(int beats, bit mixed_types);
    host_packet packet;
    packet = new(KIND_RESERVED);
    for (int i = 0; i < beats; i++) begin
      add_beat(packet, random_word(), 4'(draw(16)), i == 0 ? 2'(KIND_RESERVED) : later_type(KIND_RESERVED, mixed_types));
    end
    return packet;
  endfunction

  host_packet pending_config = null;

  // Handle tests go through these functions, because Verilator evaluates a
  // comparison with null wrongly inside && and ||.
  function automatic bit present(host_packet packet);
    if (packet == null) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit tracked(host_packet packet);
    if (packet.tracker == null) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void command(bit write, int address, int value);
    if (!present(pending_config)) pending_config = new(KIND_CONFIG);
    pending_config.command_write.push_back(write);
    pending_config.command_address.push_back(address);
    pending_config.command_value.push_back(value);
    add_beat(pending_config, {write, 7'd0, 8'(address), 16'(value)}, 4'hF, 2'(KIND_CONFIG));
  endfunction

  function automatic host_packet take_commands();
    host_packet packet;
    packet = pending_config;
    pending_config = null;
    return packet;
  endfunction

  function automatic void intend(int address, int value);
    foreach (SETTING_ADDRESSES[i]) begin
      if (SETTING_ADDRESSES[i] == address) intended[i] = value & 'hFFFF;
    end
  endfunction

  // Every packet the host means to send, in order. Records carry the settings
  // that are in force for them, so that a resend can restore them.
  function automatic void send(host_packet packet);
    host_queue.push_back(packet);
    host_order.push_back(packet);
    case (packet.kind)
      KIND_DATA, KIND_FILEMARK: begin
        packet.ordinal = host_records.size();
        host_records.push_back(packet);
        foreach (intended[i]) packet.settings[i] = intended[i];
      end
      KIND_CONFIG: begin
        foreach (packet.command_write[i]) begin
          if (packet.command_write[i]) intend(packet.command_address[i], packet.command_value[i]);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic host_packet writes_only(host_packet packet);
    host_packet copy;
    copy = new(KIND_CONFIG);
    foreach (packet.command_write[i]) begin
      if (packet.command_write[i]) begin
        copy.command_write.push_back(1'b1);
        copy.command_address.push_back(packet.command_address[i]);
        copy.command_value.push_back(packet.command_value[i]);
        add_beat(copy, {1'b1, 7'd0, 8'(packet.command_address[i]), 16'(packet.command_value[i])}, 4'hF, 2'(KIND_CONFIG));
      end
    end
    return copy;
  endfunction

  // After a link loss the host writes its settings again and resends from the
  // first record not yet on tape, with the setting writes that followed it.
  function automatic void resend_unreported();
    host_packet rebuilt[$];
    host_packet settings;
    host_packet copy;
    int start;
    int last_record;
    start = -1;
    last_record = -1;
    foreach (host_order[i]) begin
      if (host_order[i].ordinal >= tape_count) begin
        start = i;
        break;
      end
      if (host_order[i].ordinal >= 0) last_record = i;
    end
    settings = new(KIND_CONFIG);
    foreach (SETTING_ADDRESSES[i]) begin
      if (start >= 0) settings.command_value.push_back(host_order[start].settings[i]);
      else if (last_record >= 0) settings.command_value.push_back(host_order[last_record].settings[i]);
      else settings.command_value.push_back(SETTING_RESETS[i]);
      settings.command_write.push_back(1'b1);
      settings.command_address.push_back(SETTING_ADDRESSES[i]);
      add_beat(settings, {1'b1, 7'd0, 8'(SETTING_ADDRESSES[i]), 16'(settings.command_value[i])}, 4'hF, 2'(KIND_CONFIG));
    end
    rebuilt.push_back(settings);
    if (start < 0) start = last_record + 1;
    for (int i = start; i < host_order.size(); i++) begin
      case (host_order[i].kind)
        KIND_DATA, KIND_FILEMARK: rebuilt.push_back(host_order[i]);
        KIND_CONFIG: begin
          copy = writes_only(host_order[i]);
          if (copy.beat_data.size() > 0) rebuilt.push_back(copy);
        end
        default: ;
      endcase
    end
    host_queue = rebuilt;
    current_packet = null;
    beat_index = 0;
    beat_wait = 0;
    gap_left = 0;
  endfunction

  function automatic void send_commands();
    send(take_commands());
  endfunction

  // MODEL BOOKKEEPING
  function automatic int model_words();
    return data_popped + model.data_words.size();
  endfunction

  function automatic int step_target(int fill);
    int base;
    int shift;
    int step;
    base = int'(reg_step_base[10:0]);
    shift = int'(reg_step_shift[3:0]);
    if (shift > 10) shift = 10;
    if (fill < base) return 0;
    step = 1 + ((fill - base) >> shift);
    return step > 7 ? 7 : step;
  endfunction

  function automatic int step_settled(int step, int fill);
    int low;
    int high;
    low = step_target(fill);
    high = step_target(fill + int'(reg_step_hyst[10:0]));
    if (step < low) return low;
    if (step > high) return high;
    return step;
  endfunction

  function automatic void reset_shadow();
    record_count = 0;
    byte_count = 0;
    reserved_count = 0;
    reserved_seen = 1'b0;
    reg_control = 16'h0003;
    reg_step_base = 16'h0080;
    reg_step_shift = 16'h0007;
    reg_step_hyst = 16'h0020;
    reg_step_dwell = 16'h0100;
  endfunction

  // Values are worked out before the constructor call, because Verilator
  // passes a function result there as 0.
  function automatic status_expect register_read(int address);
    logic [15:0] status_value;
    logic [15:0] words;
    logic [15:0] fill;
    status_expect entry;
    words = 16'(model_words());
    fill = 16'(model_words() - data_popped);
    case (address)
      ADDRESS_ID: entry = new(address, 16'h4B44, 16'hFFFF);
      ADDRESS_CONTROL: entry = new(address, reg_control, 16'hFFFF);
      ADDRESS_STEP_BASE: entry = new(address, reg_step_base, 16'hFFFF);
      ADDRESS_STEP_SHIFT: entry = new(address, reg_step_shift, 16'hFFFF);
      ADDRESS_STEP_HYST: entry = new(address, reg_step_hyst, 16'hFFFF);
      ADDRESS_STEP_DWELL: entry = new(address, reg_step_dwell, 16'hFFFF);
      ADDRESS_STATUS: begin
        status_value = status_known_value & status_known_mask;
        status_value[2] = reserved_seen;
        entry = new(address, status_value, 16'hFF04 | status_known_mask);
        reserved_seen = 1'b0;
      end
      ADDRESS_RECORDS: entry = new(address, 16'(record_count), 16'hFFFF);
      ADDRESS_BYTES_IN: entry = new(address, 16'(byte_count), 16'hFFFF);
      ADDRESS_WORDS_OUT: entry = new(address, words, 16'hFFFF);
      ADDRESS_FILL: begin
        if (fill_known) entry = new(address, fill, 16'hFFFF);
        else entry = new(address, 16'h0000, 16'hF000);
      end
      ADDRESS_RESERVED_BEATS: entry = new(address, 16'(reserved_count), 16'hFFFF);
      default: entry = new(address, 16'h0000, 16'hFFFF);
    endcase
    return entry;
  endfunction

  function automatic void register_write(int address, int value);
    case (address)
      ADDRESS_CONTROL: reg_control = 16'(value) & 16'h0003;
      ADDRESS_STEP_BASE: reg_step_base = 16'(value) & 16'h07FF;
      ADDRESS_STEP_SHIFT: reg_step_shift = (value & 'hF) > 10 ? 16'd10 : 16'(value & 'hF);
      ADDRESS_STEP_HYST: reg_step_hyst = 16'(value) & 16'h07FF;
      ADDRESS_STEP_DWELL: begin
        reg_step_dwell = 16'(value);
        if (value < dwell_minimum) dwell_minimum = value;
      end
      default: ;
    endcase
  endfunction

  function automatic void replay(kd_model target, host_packet packet);
    case (packet.kind)
      KIND_DATA: target.push_data_record(packet.bytes);
      KIND_FILEMARK: target.push_file_mark();
      KIND_CONFIG: begin
        foreach (packet.command_write[i]) begin
          if (packet.command_write[i]) target.write_register(packet.command_address[i], packet.command_value[i]);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void track_record(host_packet packet, int words_before, bit flushed);
    record_tracker tracker;
    int words_after;
    words_after = model_words();
    if (flushed) begin
      if (words_after == words_before) fail("the model gave no data word for a flushed record");
      tracker = new();
      tracker.first_word = words_before;
      tracker.last_word = words_after - 1;
      tracker.bytes = packet.bytes.size();
      tracker.aligned = stream_aligned && packet.kind == KIND_DATA;
      packet.tracker = tracker;
      trackers.push_back(tracker);
    end
    stream_aligned = flushed;
  endfunction

  // Runs when the first beat of a packet is taken, so the model sees the
  // packets in the order of the host stream.
  function automatic void push_packet(host_packet packet);
    int words_before;
    words_before = model_words();
    packet.tracker = null;
    case (packet.kind)
      KIND_DATA: begin
        model.push_data_record(packet.bytes);
        model_log.push_back(packet);
        decode_expected.push_back(packet);
        record_count++;
        byte_count += longint'(packet.bytes.size());
        track_record(packet, words_before, reg_control[0]);
      end
      KIND_FILEMARK: begin
        model.push_file_mark();
        model_log.push_back(packet);
        decode_expected.push_back(packet);
        record_count++;
        track_record(packet, words_before, 1'b1);
      end
      KIND_CONFIG: begin
        model_log.push_back(packet);
        foreach (packet.command_write[i]) begin
          if (packet.command_write[i]) begin
            model.write_register(packet.command_address[i], packet.command_value[i]);
            register_write(packet.command_address[i], packet.command_value[i]);
          end else begin
            expected_status.push_back(register_read(packet.command_address[i]));
          end
        end
      end
      default: begin
        reserved_count += packet.beat_data.size();
        reserved_seen = 1'b1;
      end
    endcase
  endfunction

  // A fall of fmt_link_up ends the formatter's open datasets and every
  // expectation of the core domain.
  function automatic void formatter_link_lost();
    model.reset();
    decoder.reset();
    decoder_errors_seen = decoder.errors;
    model_log.delete();
    decode_expected.delete();
    trackers.delete();
    expected_status.delete();
    data_popped = 0;
    stream_aligned = 1'b1;
    outstanding = 0;
    decoded_open.delete();
    trailer_ends[0] = 0;
    trailer_ends[1] = 0;
    trailer_entries[0] = 0;
    trailer_entries[1] = 0;
    segment_data_ended[0] = -1;
    segment_data_ended[1] = -1;
    reset_shadow();
  endfunction

  // PROBES ON A COPY OF THE MODEL
  // Returns the position of the candidate's last word counted from the first
  // segment close inside the candidate (negative when it closes none).
  function automatic int probe_record(host_packet prefix[$], host_packet candidate);
    kd_model probe;
    int words_before;
    int words_after;
    int position;
    int closes;
    probe = new(MODEL_WAYS);
    probe.reset();
    foreach (model_log[i]) replay(probe, model_log[i]);
    foreach (prefix[i]) replay(probe, prefix[i]);
    words_before = probe.data_words.size();
    replay(probe, candidate);
    words_after = probe.data_words.size();
    closes = 0;
    position = 0;
    for (int i = words_after - 2; i >= 0; i--) begin
      if (probe.data_words[i].last) break;
      position++;
    end
    for (int i = words_before; i < words_after - 1; i++) begin
      if (probe.data_words[i].last) closes++;
    end
    if (closes == 0) return position - 1024;
    return position;
  endfunction

  // Picks the length of a random record so that its last word lands at the
  // target position relative to the segment close it crosses.
  function automatic host_packet crossing_record(host_packet prefix[$], int target, int estimate);
    byte unsigned source[$];
    host_packet   candidate;
    host_packet   best;
    int           length;
    int           position;
    int           best_error;
    int           best_position;
    int           error;
    build.delete();
    add_random(estimate + 4096);
    source = build;
    build.delete();
    length = estimate;
    best = null;
    best_error = 1 << 30;
    best_position = 0;
    for (int attempt = 0; attempt < 24; attempt++) begin
      for (int i = 0; i < length; i++) build.push_back(source[i]);
      candidate = record_packet(KEEP_FULL, 1'b0);
      position = probe_record(prefix, candidate);
      error = position - target;
      if (error < 0) error = -error;
      if (error < best_error) begin
        best_error = error;
        best_position = position;
        best = candidate;
      end
      if (position == target) break;
      if (error > 2) length = length + (target - position) * 8;
      else length = length + (target > position ? 3 : -3);
      if (length < 16) length = 16;
      if (length > source.size()) length = source.size();
    end
    $display("crossing record of %0d bytes, last word %0d positions from the segment close (target %0d)",
      best.bytes.size(), best_position, target);
    return best;
  endfunction

  // CORE SIDE MONITOR
  function automatic string word_text(logic [63:0] data, logic [7:0] keep, logic last, logic segment);
    return $sformatf("data %016h keep %02h last %0d segment %0d", data, keep, last, segment);
  endfunction

  function automatic void check_decoder();
    kd_record_t decoded;
    host_packet sent;
    int expected_kind;
    if (decoder.errors != decoder_errors_seen) begin
      decoder_errors_seen = decoder.errors;
      fail($sformatf("decoder: %s", decoder.last_error));
    end
    while (decoder.records.size() > 0) begin
      decoded = decoder.records.pop_front();
      if (decode_expected.size() == 0) begin
        fail($sformatf("decoded a record of kind %0d and %0d bytes that was not sent", decoded.kind, decoded.data.size()));
        continue;
      end
      sent = decode_expected.pop_front();
      decoded_open.push_back(sent);
      expected_kind = (sent.kind == KIND_FILEMARK) ? 1 : 0;
      if (decoded.kind != expected_kind) begin
        fail($sformatf("decoded kind %0d, sent kind %0d", decoded.kind, expected_kind));
      end else if (decoded.data.size() != sent.bytes.size()) begin
        fail($sformatf("decoded %0d bytes, sent %0d", decoded.data.size(), sent.bytes.size()));
      end else begin
        foreach (sent.bytes[i]) begin
          if (decoded.data[i] != sent.bytes[i]) begin
            fail($sformatf("decoded byte %0d of a %0d-byte record is %02h, sent %02h", i, sent.bytes.size(), decoded.data[i], sent.bytes[i]));
            break;
          end
        end
      end
    end
  endfunction

  function automatic void finish_tracker(record_tracker tracker, logic [7:0] keep);
    int latency;
    int used_bytes;
    int bound_bits;
    int bound_bytes;
    if (tracker.last_beat_cycle < 0) begin
      fail($sformatf("last word of a flushed record left before its last beat was taken (word %0d)", tracker.last_word));
      return;
    end
    latency = int'(cycle - tracker.last_beat_cycle);
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency_assert && latency > LATENCY_LIMIT) begin
      fail($sformatf("flush latency %0d cycles for a %0d-byte record (limit %0d)", latency, tracker.bytes, LATENCY_LIMIT));
    end
    if (tracker.aligned) begin
      used_bytes = 8 * (tracker.last_word - tracker.first_word) + $countones(keep);
      bound_bits = 9 * tracker.bytes + 13 * (tracker.bytes / 32) + 13;
      bound_bytes = (bound_bits + 7) / 8;
      expansion_count++;
      if (tracker.bytes >= 32 && 1000 * used_bytes / tracker.bytes > expansion_worst_permille) begin
        expansion_worst_permille = 1000 * used_bytes / tracker.bytes;
      end
      if (used_bytes > bound_bytes) begin
        fail($sformatf("a %0d-byte record took %0d bytes, over the bound of %0d bits", tracker.bytes, used_bytes, bound_bits));
      end
    end
  endfunction

  function automatic void check_data_word();
    kd_word_t expected;
    int index;
    data_words_seen++;
    if (model.data_words.size() == 0) begin
      fail($sformatf("data word not expected: %s", word_text(fmt_tdata, fmt_tkeep, fmt_tlast, fmt_tsegment)));
      return;
    end
    expected = model.data_words.pop_front();
    index = data_popped;
    data_popped++;
    if (fmt_tdata !== expected.data || fmt_tkeep !== expected.keep || fmt_tlast !== expected.last || fmt_tsegment !== expected.segment) begin
      fail($sformatf("data word %0d is %s, expected %s", index,
        word_text(fmt_tdata, fmt_tkeep, fmt_tlast, fmt_tsegment),
        word_text(expected.data, expected.keep, expected.last, expected.segment)));
    end
    if (fmt_tlast === 1'b1) begin
      segment_data_ended[fmt_tsegment] = 1;
      segment_last_data_cycle[fmt_tsegment] = cycle;
    end
    decoder.push_data_word(fmt_tdata, fmt_tkeep);
    check_decoder();
    while (trackers.size() > 0 && trackers[0].last_word <= index) begin
      if (trackers[0].last_word == index) finish_tracker(trackers[0], fmt_tkeep);
      void'(trackers.pop_front());
    end
  endfunction

  function automatic void check_index_word();
    kd_word_t expected;
    index_words_seen++;
    if (model.index_words.size() == 0) begin
      fail($sformatf("index word not expected: %s", word_text(fmt_tdata, fmt_tkeep, fmt_tlast, fmt_tsegment)));
      return;
    end
    expected = model.index_words.pop_front();
    if (fmt_tdata !== expected.data || fmt_tkeep !== expected.keep || fmt_tlast !== expected.last || fmt_tsegment !== expected.segment) begin
      fail($sformatf("index word is %s, expected %s",
        word_text(fmt_tdata, fmt_tkeep, fmt_tlast, fmt_tsegment),
        word_text(expected.data, expected.keep, expected.last, expected.segment)));
    end
    if (trailer_entries[fmt_tsegment] == 0) check_trailer_start();
    if (fmt_tdata[41]) trailer_ends[fmt_tsegment]++;
    trailer_entries[fmt_tsegment]++;
    if (fmt_tlast) begin
      trailers_seen++;
      if (trailer_entries[fmt_tsegment] > longest_trailer) longest_trailer = trailer_entries[fmt_tsegment];
      trailer_entries[fmt_tsegment] = 0;
      commit_records(trailer_ends[fmt_tsegment]);
      trailer_ends[fmt_tsegment] = 0;
    end
  endfunction

  // A trailer starts after its segment's last data word has gone out, and its
  // first index word leaves the ports at the earliest 5 cycles after that word
  // (specification, Staging buffer).
  function automatic void check_trailer_start();
    longint gap;
    if (segment_data_ended[fmt_tsegment] == 0) begin
      fail($sformatf("index word of segment %0d before the last data word of that segment", fmt_tsegment));
    end else if (segment_data_ended[fmt_tsegment] == 1) begin
      gap = cycle - segment_last_data_cycle[fmt_tsegment];
      if (gap < TRAILER_GAP) begin
        fail($sformatf("first index word of segment %0d %0d cycles after its last data word, earliest %0d",
          fmt_tsegment, gap, TRAILER_GAP));
      end
      if (trailer_gap_count == 0 || gap < trailer_gap_min) trailer_gap_min = gap;
      trailer_gap_count++;
    end
    segment_data_ended[fmt_tsegment] = 0;
  endfunction

  // A closed dataset puts on tape every record whose END entry it holds.
  function automatic void commit_records(int count);
    host_packet record;
    repeat (count) begin
      if (decoded_open.size() == 0) begin
        fail("a trailer reports the end of a record that was not decoded");
        return;
      end
      record = decoded_open.pop_front();
      if (record.ordinal != tape_count) begin
        fail($sformatf("record %0d reached tape where record %0d was due", record.ordinal, tape_count));
      end
      tape_count++;
    end
  endfunction

  function automatic void check_status_word();
    status_expect expected;
    status_words_seen++;
    if (expected_status.size() == 0) begin
      fail($sformatf("status word not expected: %s", word_text(fmt_tdata, fmt_tkeep, fmt_tlast, fmt_tsegment)));
      return;
    end
    expected = expected_status.pop_front();
    if (fmt_tdata[63:56] !== 8'(expected.address) || fmt_tdata[55:16] !== 40'h0 ||
        (fmt_tdata[15:0] & expected.mask) !== (expected.value & expected.mask) ||
        fmt_tkeep !== 8'hFF || fmt_tlast !== 1'b1 || fmt_tsegment !== 1'b0) begin
      fail($sformatf("status word is %s, expected address %02h value %04h under mask %04h",
        word_text(fmt_tdata, fmt_tkeep, fmt_tlast, fmt_tsegment), expected.address, expected.value, expected.mask));
    end
  endfunction

  function automatic void check_egress();
    if (fmt_tvalid !== 1'b1) return;
    if (fmt_link_up !== 1'b1) fail("fmt_tvalid while fmt_link_up is low");
    if (outstanding == 0) fail($sformatf("word without a credit, type %0d", fmt_ttype));
    else outstanding--;
    case (fmt_ttype)
      2'd0: check_data_word();
      2'd1: check_index_word();
      2'd2: check_status_word();
      default: fail("fmt_ttype 3 was sent");
    endcase
  endfunction

  function automatic void check_core_ports();
    if (core_reset_edges >= 5) begin
      if (host_tready !== 1'b0 || host_link_up !== 1'b0 || fmt_tvalid !== 1'b0 || fmt_link_up !== 1'b0) begin
        fail($sformatf("core port active in reset: host_tready %b host_link_up %b fmt_tvalid %b fmt_link_up %b",
          host_tready, host_link_up, fmt_tvalid, fmt_link_up));
      end
    end
    if (host_tready === 1'b1 && host_link_up !== 1'b1) fail("host_tready while host_link_up is low");
    if (host_link_up !== fmt_link_up) fail($sformatf("host_link_up %b and fmt_link_up %b differ", host_link_up, fmt_link_up));
  endfunction

  function automatic void credit_input();
    if (fmt_credit === 1'b1 && fmt_link_up === 1'b1 && outstanding < CREDIT_LIMIT) outstanding++;
  endfunction

  function automatic void track_links();
    if (host_link_up !== link_level) begin
      link_level = host_link_up;
      link_change_time = $realtime;
    end
    if (fmt_link_previous && fmt_link_up !== 1'b1) formatter_link_lost();
    fmt_link_previous = (fmt_link_up === 1'b1);
  endfunction

  // Credits returned while the link is down are ignored by the block, so they
  // are driven there on purpose, up to the cycle in which the link rises.
  function automatic void drive_credit();
    bit drive;
    drive = 1'b0;
    if (fmt_link_up === 1'b1) begin
      if (outstanding < CREDIT_LIMIT) begin
        if (credit_always) begin
          drive = 1'b1;
        end else if (credit_budget > 0) begin
          drive = 1'b1;
          credit_budget--;
        end else if (credit_trickle > 0 && jitter(credit_trickle) == 0) begin
          drive = 1'b1;
        end else if (credit_stalled && host_stall_cycles >= 32 && host_stall_cycles % 16 == 0) begin
          drive = 1'b1;
        end
      end
    end else if (credit_noise) begin
      drive = (jitter(4) != 0);
    end
    fmt_credit <= drive;
  endfunction

  function automatic void accept_beat();
    int taken;
    if (beat_index == 0) push_packet(current_packet);
    taken = (current_packet.kind == KIND_DATA) ? $countones(current_packet.beat_keep[beat_index]) : 0;
    if (current_packet.measure) begin
      if (!window_started) begin
        window_started = 1'b1;
        window_first_cycle = cycle;
      end else begin
        window_bytes += longint'(taken);
      end
      window_total_bytes += longint'(taken);
      window_last_cycle = cycle;
    end
    if (beat_index == current_packet.beat_data.size() - 1) begin
      if (tracked(current_packet)) current_packet.tracker.last_beat_cycle = cycle;
      gap_left = current_packet.gap_after;
      current_packet = null;
      packets_sent++;
    end else begin
      beat_index++;
      beat_wait = current_packet.beat_gap[beat_index];
    end
  endfunction

  function automatic void drive_host();
    bit accepted;
    bit hold;
    bit valid;
    accepted = monitor_on && host_tvalid === 1'b1 && host_tready === 1'b1;
    if (accepted && !present(current_packet)) begin
      fail("a beat was taken while the host offered none of its packets");
      accepted = 1'b0;
    end
    if (accepted) accept_beat();
    hold = host_tvalid === 1'b1 && !accepted && present(current_packet) && !host_random_drive;

    // resend on link loss
    if (host_link_seen && host_link_up !== 1'b1) begin
      host_link_seen = 1'b0;
      link_losses++;
      resend_unreported();
      hold = 1'b0;
    end
    if (host_link_up === 1'b1) host_link_seen = 1'b1;

    if (host_random_drive) begin
      host_tvalid <= jitter(2) == 0;
      host_tdata <= random_word();
      host_tkeep <= 4'(jitter(16));
      host_tlast <= jitter(2) == 0;
      host_ttype <= 2'(jitter(4));
      return;
    end

    if (hold) begin
      host_stall_cycles++;
      return;
    end
    host_stall_cycles = 0;

    if (!present(current_packet)) begin
      if (gap_left > 0) gap_left--;
      else if (host_enable && host_queue.size() > 0) begin
        current_packet = host_queue.pop_front();
        beat_index = 0;
        beat_wait = current_packet.beat_gap[0];
      end
    end
    valid = 1'b0;
    if (present(current_packet)) begin
      if (beat_wait > 0) beat_wait--;
      else if (bubble_percent > 0 && jitter(100) < bubble_percent) valid = 1'b0;
      else valid = 1'b1;
    end
    host_tvalid <= valid;
    if (valid) begin
      host_tdata <= current_packet.beat_data[beat_index];
      host_tkeep <= current_packet.beat_keep[beat_index];
      host_tlast <= (beat_index == current_packet.beat_data.size() - 1);
      host_ttype <= current_packet.beat_type[beat_index];
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (rst_core_n === 1'b0) core_reset_edges++;
    else core_reset_edges = 0;
    if (monitor_on) begin
      check_core_ports();
      check_egress();
      credit_input();
      track_links();
    end
    drive_host();
    drive_credit();
  end

  // SERVO SIDE MONITOR
  always @(posedge clk_servo) begin
    bit free;
    int difference;
    realtime interval;
    if (rst_servo_n === 1'b0) servo_reset_edges++;
    else servo_reset_edges = 0;
    if (servo_monitor_on) begin
      if (servo_reset_edges >= 5 && (servo_speed_step !== 3'd0 || servo_status !== 4'd0)) begin
        fail($sformatf("servo outputs in reset: step %0d status %b", servo_speed_step, servo_status));
      end
      if (servo_speed_step !== step_previous) begin
        free = step_jump_open > 0 || $realtime < step_jump_until;
        difference = int'(servo_speed_step) - int'(step_previous);
        interval = $realtime - step_change_time;
        if (!free) begin
          if (difference != 1 && difference != -1) begin
            fail($sformatf("servo_speed_step went from %0d to %0d", step_previous, servo_speed_step));
          end
          if (!step_change_free && interval < dwell_minimum * period_ns - 2.5 * SERVO_PERIOD_NS) begin
            fail($sformatf("servo_speed_step changed %0.1f ns after the last change, dwell %0d cycles", interval, dwell_minimum));
          end
        end
        step_changes++;
        step_change_time = $realtime;
        step_change_value = int'(servo_speed_step);
        step_change_free = free;
        dwell_minimum = int'(reg_step_dwell);
      end
      if (servo_reset_edges == 0 && $realtime - servo_release_time > 8 * SERVO_PERIOD_NS + period_ns &&
          $realtime - link_change_time > 4 * SERVO_PERIOD_NS + period_ns &&
          servo_status[0] !== link_level) begin
        fail($sformatf("servo_status[0] is %b while host_link_up has been %b since %0.1f ns", servo_status[0], link_level, link_change_time));
      end
    end
    step_previous = servo_speed_step;
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_time(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  function automatic bit host_idle();
    return host_queue.size() == 0 && !present(current_packet) && gap_left == 0;
  endfunction

  function automatic bit output_drained();
    return model.data_words.size() == 0 && model.index_words.size() == 0 && expected_status.size() == 0;
  endfunction

  task automatic wait_host_idle(int timeout, string what);
    int waited;
    waited = 0;
    while (!host_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) begin
        fail_now($sformatf("host still sending after %0d cycles (%s): %0d packets queued, stalled %0d cycles",
          timeout, what, host_queue.size(), host_stall_cycles));
      end
    end
  endtask

  task automatic wait_drained(int timeout, string what);
    int waited;
    waited = 0;
    while (!(host_idle() && output_drained())) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) begin
        fail_now($sformatf("output not drained after %0d cycles (%s): %0d data, %0d index and %0d status words missing, %0d packets queued, %0d credits",
          timeout, what, model.data_words.size(), model.index_words.size(), expected_status.size(), host_queue.size(), outstanding));
      end
    end
  endtask

  task automatic wait_host_stalled(int count, int timeout, string what);
    int waited;
    waited = 0;
    while (host_stall_cycles < longint'(count)) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) fail_now($sformatf("host never stalled for %0d cycles (%s)", count, what));
    end
  endtask

  task automatic wait_mid_record(int minimum_bytes, int beats, string what);
    int waited;
    waited = 0;
    while (!(present(current_packet) && current_packet.kind == KIND_DATA &&
             current_packet.bytes.size() >= minimum_bytes && beat_index > beats)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 40000) fail_now($sformatf("no record in progress (%s)", what));
    end
  endtask

  task automatic wait_credits_used(int timeout, string what);
    int waited;
    waited = 0;
    while (credit_budget > 0 || outstanding > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout) fail_now($sformatf("%0d credits unused after %0d cycles (%s)", credit_budget + outstanding, timeout, what));
    end
  endtask

  task automatic wait_servo_edge();
    @(negedge clk_servo);
  endtask

  task automatic check_servo_step(int expected, string what);
    wait_servo_edge();
    if (int'(servo_speed_step) != expected) begin
      fail($sformatf("servo_speed_step is %0d, expected %0d (%s)", servo_speed_step, expected, what));
    end
  endtask

  task automatic check_servo_status(logic [3:0] mask, logic [3:0] value, string what);
    wait_servo_edge();
    if ((servo_status & mask) !== (value & mask)) begin
      fail($sformatf("servo_status is %b, expected %b under mask %b (%s)", servo_status, value, mask, what));
    end
  endtask

  // RESETS
  task automatic wait_link_up(longint release_cycle, string what);
    while (host_link_up !== 1'b1 || fmt_link_up !== 1'b1) begin
      @(posedge clk_core);
      if (cycle - release_cycle > longint'(LINK_TIMEOUT)) fail_now($sformatf("link not up %0d cycles after reset (%s)", LINK_TIMEOUT, what));
    end
    if (cycle - release_cycle > longint'(LINK_LIMIT + 1)) begin
      fail($sformatf("link up %0d cycles after reset, limit %0d (%s)", cycle - release_cycle - 1, LINK_LIMIT, what));
    end
    if (cycle - release_cycle < longint'(CLEAR_CYCLES)) begin
      fail($sformatf("link up %0d cycles after reset, before the head table can be cleared (%s)", cycle - release_cycle, what));
    end
    wait_cycles(2);
  endtask

  // Asserts rst_core_n at a random point of the core period for a whole
  // number of core periods.
  task automatic core_reset_pulse(int cycles, output longint release_cycle);
    realtime low_time;
    low_time = cycles * period_ns;
    rst_core_n = 1'b0;
    core_resets++;
    step_jump_open++;
    credit_noise = 1'b1;
    #(low_time);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    step_jump_open--;
    if ($realtime + 600.0 > step_jump_until) step_jump_until = $realtime + 600.0;
  endtask

  task automatic servo_reset_pulse(int cycles);
    rst_servo_n = 1'b0;
    servo_resets++;
    step_jump_open++;
    #(cycles * SERVO_PERIOD_NS);
    rst_servo_n = 1'b1;
    servo_release_time = $realtime;
    step_jump_open--;
    if ($realtime + 400.0 > step_jump_until) step_jump_until = $realtime + 400.0;
  endtask

  task automatic core_reset(int cycles, string what);
    longint release_cycle;
    @(posedge clk_core);
    #((0.05 + 0.9 * real'(jitter(1000)) / 1000.0) * period_ns);
    core_reset_pulse(cycles, release_cycle);
    wait_link_up(release_cycle, what);
    credit_noise = 1'b0;
  endtask

  task automatic servo_reset(int cycles);
    #(real'(jitter(2000)) / 100.0);
    servo_reset_pulse(cycles);
  endtask

  task automatic both_resets(int core_cycles, int servo_cycles, realtime servo_delay, string what);
    longint release_cycle;
    @(posedge clk_core);
    #((0.05 + 0.9 * real'(jitter(1000)) / 1000.0) * period_ns);
    fork
      core_reset_pulse(core_cycles, release_cycle);
      begin
        #(servo_delay);
        servo_reset_pulse(servo_cycles);
      end
    join
    wait_link_up(release_cycle, what);
    credit_noise = 1'b0;
  endtask

  // Both resets start together from power-up, with random inputs while they
  // are held when noise is set.
  task automatic power_up(bit noise);
    longint release_cycle;
    model = new(MODEL_WAYS);
    model.reset();
    decoder = new();
    decoder.reset();
    decoder_errors_seen = decoder.errors;
    reset_shadow();
    rst_core_n = 1'b0;
    rst_servo_n = 1'b0;
    host_enable = 1'b1;
    host_random_drive = noise;
    credit_noise = noise;
    step_jump_open++;
    wait_cycles(5);
    monitor_on = 1'b1;
    repeat (5) @(posedge clk_servo);
    servo_monitor_on = 1'b1;
    wait_cycles(RESET_CYCLES + int'(jitter(20)));
    fork
      begin
        #(real'(jitter(1000)) / 100.0);
        rst_core_n = 1'b1;
        release_cycle = cycle;
        host_random_drive = 1'b0;
      end
      begin
        #(real'(jitter(3000)) / 100.0);
        rst_servo_n = 1'b1;
        servo_release_time = $realtime;
      end
    join
    step_jump_open--;
    step_jump_until = $realtime + 600.0;
    wait_link_up(release_cycle, "power-up");
    credit_noise = 1'b0;
  endtask

  // END OF A RUN
  task automatic finish_run(bit print_figures);
    int rate;
    send(filemark_packet(KEEP_FULL, 1'b0));
    credit_always = 1'b1;
    wait_drained(200000, "end of run");
    wait_cycles(50);
    if (decode_expected.size() != 0) fail($sformatf("%0d records sent were never decoded", decode_expected.size()));
    if (!output_drained()) fail("words still expected at the end");
    if (tape_count != host_records.size()) fail($sformatf("%0d of %0d records reached tape", tape_count, host_records.size()));
    check_servo_status(4'b0111, 4'b0011, "end of run");
    if (print_figures) begin
      if (window_last_cycle > window_first_cycle) rate = int'(window_bytes * 1000 / (window_last_cycle - window_first_cycle));
      else rate = 0;
      $display("window: %0d bytes taken from cycle %0d to %0d", window_total_bytes, window_first_cycle, window_last_cycle);
      $display("FIGURE input_bytes_per_kcycle %0d", rate);
      $display("FIGURE flush_latency_max_cycles %0d", latency_max);
    end else begin
      $display("flushed records measured %0d, worst latency %0d cycles", latency_count, latency_max);
    end
    $display("records on tape %0d, %0d trailers, the longest with %0d entries", tape_count, trailers_seen, longest_trailer);
    $display("trailer starts timed %0d, the shortest %0d cycles after the segment's last data word", trailer_gap_count, trailer_gap_min);
    $display("test %s: %0d packets, %0d link losses, %0d data, %0d index and %0d status words, %0d core and %0d servo resets, %0d step changes",
      test_name, packets_sent, link_losses, data_words_seen, index_words_seen, status_words_seen, core_resets, servo_resets, step_changes);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WORKLOAD RUN
  task automatic run_workload();
    host_packet plan[$];
    host_packet packet;
    int total;
    int marks;
    bit crossed;
    power_up(1'b0);
    credit_always = 1'b1;
    total = 0;
    marks = 0;
    crossed = 1'b0;
    while (total < 28000) begin
      if (!crossed && total >= 9000) begin
        packet = crossing_record(plan, 1, 8300);
        crossed = 1'b1;
      end else if (marks < 2 && total >= 7000 + 9000 * marks) begin
        packet = filemark_packet(KEEP_FULL, 1'b0);
        marks++;
      end else begin
        case (draw(20))
          0, 1, 2, 3, 4, 5, 6: add_text(between(200, 2500));
          7, 8, 9, 10, 11: add_repetitive(between(100, 2000));
          12, 13, 14, 15: add_random(between(64, 1500));
          16, 17, 18: add_mixed(between(300, 2000));
          default: add_any(between(1, 40));
        endcase
        packet = record_packet(KEEP_FULL, 1'b0);
      end
      packet.measure = 1'b1;
      total += packet.bytes.size();
      plan.push_back(packet);
    end
    foreach (plan[i]) send(plan[i]);
    wait_host_idle(60000, "workload window");

    // flushed records with host gaps after the window
    add_text(600);
    packet = record_packet(KEEP_FULL, 1'b0);
    packet.gap_after = 100;
    send(packet);
    add_repetitive(300);
    send(record_packet(KEEP_FULL, 1'b0));
    add_text(64);
    packet = record_packet(KEEP_FULL, 1'b0);
    packet.beat_gap[1] = 100;
    send(packet);
    wait_drained(20000, "workload tail");
    finish_run(1'b1);
  endtask

  // RESETS RUN
  task automatic ramp_record();
    add_random(64);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_host_idle(2000, "ramp record");
  endtask

  task automatic release_ramp();
    credit_budget = model.data_words.size() + model.index_words.size() + expected_status.size() - outstanding;
    if (credit_budget < 0) credit_budget = 0;
  endtask

  task automatic ramp_thresholds();
    credit_always = 1'b0;
    command(1, ADDRESS_STEP_BASE, 1);
    command(1, ADDRESS_STEP_SHIFT, 0);
    command(1, ADDRESS_STEP_HYST, 0);
    command(1, ADDRESS_STEP_DWELL, 100);
    send_commands();
    wait_host_idle(2000, "ramp thresholds");
    wait_cycles(20);
  endtask

  // Waits for a change of the speed step that is not the first after a
  // reset, so that the next change of the core step is due one dwell later.
  // A ramp that has ended is turned round by filling or draining staging.
  task automatic wait_ramp_change(output realtime moment, output int value, output int direction);
    int seen;
    int waited;
    for (int attempt = 0; attempt < 60; attempt++) begin
      seen = step_changes;
      waited = 0;
      while (step_changes == seen && waited < 400) begin
        @(posedge clk_core);
        waited++;
      end
      if (step_changes == seen) begin
        if (model.data_words.size() > 0 && credit_budget == 0) release_ramp();
        else if (output_drained() && credit_budget == 0) ramp_record();
        continue;
      end
      if (step_change_free) continue;
      value = step_change_value;
      moment = step_change_time;
      direction = (model.data_words.size() > 0 && credit_budget == 0) ? 1 : -1;
      if ((direction == 1 && value == 7) || (direction == -1 && value == 0)) continue;
      return;
    end
    fail_now("the speed step does not ramp");
  endtask

  task automatic sweep_servo_resets(int count);
    realtime moment;
    realtime predicted;
    int value;
    int direction;
    for (int i = 0; i < count; i++) begin
      wait_ramp_change(moment, value, direction);
      predicted = moment + 100 * period_ns;
      wait_until_time(predicted - 200.0 + i * 23.0);
      servo_reset_pulse(RESET_CYCLES);
      #(10 * SERVO_PERIOD_NS + 5.0);
      check_servo_step(value + direction, $sformatf("10 servo cycles after a servo reset %0.1f ns from a step transfer", -140.0 + i * 14.0));
      wait_until_time(predicted + 650.0);
      check_servo_step(value + direction, $sformatf("servo reset %0.1f ns from a step transfer", -140.0 + i * 14.0));
    end
  endtask

  task automatic sweep_core_resets(int count);
    realtime moment;
    realtime predicted;
    longint release_cycle;
    int value;
    int direction;
    for (int i = 0; i < count; i++) begin
      wait_ramp_change(moment, value, direction);
      predicted = moment + 100 * period_ns;
      wait_until_time(predicted - 150.0 + i * 23.0);
      core_reset_pulse(RESET_CYCLES, release_cycle);
      wait_until_time(predicted + 600.0);
      check_servo_step(0, $sformatf("core reset %0.1f ns from a step transfer", -120.0 + i * 17.0));
      check_servo_status(4'b1101, 4'b0000, "core in reset or clearing");
      credit_budget = 0;
      wait_link_up(release_cycle, "core reset in a step transfer");
      credit_noise = 1'b0;
      wait_host_idle(4000, "resend after a core reset in a step transfer");
    end
  endtask

  task automatic run_resets();
    // first record is offered while the resets are held
    add_text(3000);
    send(record_packet(KEEP_FULL, 1'b0));
    power_up(1'b1);
    credit_always = 1'b1;

    // core reset in mid-record
    add_random(2000);
    send(record_packet(KEEP_RANDOM, 1'b0));
    add_repetitive(3000);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_mid_record(2000, 120, "core reset");
    credit_always = 1'b0;
    core_reset(RESET_CYCLES, "mid-record");
    wait_cycles(150);
    credit_always = 1'b1;
    wait_drained(30000, "after the mid-record reset");

    // core reset with staging full
    credit_always = 1'b0;
    for (int i = 0; i < 3; i++) begin
      add_random(7000);
      send(record_packet(KEEP_FULL, 1'b0));
    end
    wait_host_stalled(600, 40000, "staging full before a core reset");
    core_reset(RESET_CYCLES + int'(jitter(32)), "staging full");
    credit_always = 1'b1;
    wait_drained(60000, "after the staging-full reset");

    // servo reset alone in mid-traffic
    add_text(4000);
    send(record_packet(KEEP_FULL, 1'b0));
    add_mixed(2000);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_mid_record(1000, 200, "servo reset");
    servo_reset(RESET_CYCLES);
    wait_cycles(200);
    servo_reset(RESET_CYCLES + 15);
    wait_drained(30000, "around servo resets");

    // both resets together
    add_text(3000);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_mid_record(1000, 100, "both resets");
    both_resets(RESET_CYCLES, RESET_CYCLES, 0.0, "both together");
    wait_drained(30000, "after both resets");
    add_repetitive(2500);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_mid_record(1000, 50, "overlapping resets");
    both_resets(RESET_CYCLES + 12, RESET_CYCLES, 37.0, "both overlapping");
    wait_drained(30000, "after overlapping resets");

    // resets in each phase of a step transfer to clk_servo
    credit_always = 1'b0;
    core_reset(RESET_CYCLES, "before the sweeps");
    ramp_thresholds();
    ramp_record();
    sweep_servo_resets(12);
    sweep_core_resets(8);
    credit_budget = 0;
    credit_always = 1'b1;
    wait_drained(20000, "after the sweeps");
    finish_run(1'b0);
  endtask

  // WINDOW RUN
  task automatic window_records(bit edge_first);
    add_random(2048);
    send(record_packet(KEEP_FULL, 1'b0));
    if (edge_first) begin
      add_period(2100, 1021);
      add_period(2100, 1020);
    end else begin
      add_period(2100, 1023);
      add_period(2100, 1024);
      add_period(1100, 1025);
      add_period(1100, 1019);
    end
    send(record_packet(KEEP_RANDOM, 1'b0));
    add_period(700, 1);
    add_period(300, 2);
    add_period(400, 3);
    add_repetitive(1500);
    send(record_packet(KEEP_FULL, 1'b0));
    add_text(2000);
    send(record_packet(KEEP_FULL, 1'b0));
  endtask

  task automatic run_window();
    power_up(1'b0);
    credit_always = 1'b1;
    window_records(1'b1);
    wait_drained(40000, "window records");
    core_reset(RESET_CYCLES, "between window passes");
    window_records(1'b0);
    wait_drained(40000, "window records after a reset");
    finish_run(1'b0);
  endtask

  // LATENCY RUN
  task automatic gap_pair(int first_length, int first_beat_bytes);
    host_packet packet;
    add_text(first_length);
    send(record_packet(KEEP_FULL, 1'b0));
    add_text(40);
    packet = record_packet(KEEP_FULL, 1'b0, first_beat_bytes);
    packet.beat_gap[1] = 100;
    send(packet);
    wait_drained(5000, "flush then gap");
  endtask

  task automatic crossing_case(int target);
    host_packet plan[$];
    host_packet packet;
    wait_drained(20000, "before a crossing case");
    command(1, ADDRESS_CONTROL, 2);
    plan.push_back(take_commands());
    for (int i = 0; i < 90; i++) begin
      add_random(66 + int'(draw(9)));
      plan.push_back(record_packet(KEEP_FULL, 1'b0));
    end
    command(1, ADDRESS_CONTROL, 3);
    plan.push_back(take_commands());
    packet = crossing_record(plan, target, 1400);
    packet.gap_after = 60;
    plan.push_back(packet);
    foreach (plan[i]) send(plan[i]);
    wait_drained(40000, "crossing case");
  endtask

  task automatic run_latency();
    host_packet packet;
    int lengths[9] = '{0, 1, 2, 3, 4, 5, 9, 64, 1000};
    power_up(1'b0);
    credit_always = 1'b1;
    latency_assert = 1'b1;

    // flushed record, one beat of the next, then a host gap
    gap_pair(300, 4);
    gap_pair(37, 1);
    gap_pair(1, 2);

    // single flushed records with nothing queued ahead
    foreach (lengths[i]) begin
      add_any(lengths[i]);
      packet = record_packet(KEEP_FULL, 1'b0);
      packet.gap_after = 60;
      send(packet);
    end
    packet = filemark_packet(KEEP_FULL, 1'b0);
    packet.gap_after = 60;
    send(packet);
    wait_drained(20000, "single flushed records");

    // flushed records that close a segment behind a long trailer
    crossing_case(1);
    crossing_case(-1);
    finish_run(1'b0);
  endtask

  // SHORT RECORDS RUN
  task automatic short_packet(bit marks);
    if (marks && draw(5) == 0) begin
      send(filemark_packet(KEEP_RANDOM, 1'b1));
    end else begin
      if (draw(8) == 0) build.delete();
      else add_any(between(1, 16));
      send(record_packet(KEEP_RANDOM, 1'b1));
    end
  endtask

  task automatic run_short();
    power_up(1'b0);
    credit_always = 1'b1;
    bubble_percent = 20;
    command(1, ADDRESS_CONTROL, 2);
    send_commands();
    for (int i = 0; i < 30; i++) short_packet(1'b1);
    for (int i = 0; i < 270; i++) short_packet(1'b0);
    for (int i = 0; i < 20; i++) short_packet(1'b1);
    wait_drained(60000, "short records");
    flush_toggle_records();
    finish_run(1'b0);
  endtask

  // Records of one to four bytes, each with the other CONTROL.FLUSH setting
  // than the one before, so that the end code and the padding must follow
  // the setting at each record's own start. The first beat carries one byte
  // and the next beat comes after a host gap.
  task automatic flush_toggle_records();
    host_packet packet;
    for (int i = 0; i < 32; i++) begin
      command(1, ADDRESS_CONTROL, 2 | (i % 2));
      send_commands();
      add_random(1 + (i / 2) % 4);
      packet = record_packet(KEEP_FULL, 1'b0, 1);
      if (packet.beat_gap.size() > 1) packet.beat_gap[1] = int'(draw(4)) * 5;
      send(packet);
    end
    command(1, ADDRESS_CONTROL, 2);
    send_commands();
    wait_drained(20000, "records that toggle the flush setting");
  endtask

  // SCHEMES RUN
  task automatic scheme_record(int kind, int length, int gap);
    host_packet packet;
    case (kind)
      0: add_random(length);
      1: add_text(length);
      2: add_repetitive(length);
      default: add_mixed(length);
    endcase
    packet = record_packet(KEEP_FULL, 1'b0);
    packet.gap_after = gap;
    send(packet);
  endtask

  task automatic run_schemes();
    power_up(1'b0);
    credit_always = 1'b1;
    latency_assert = 1'b1;
    for (int i = 0; i < 12; i++) begin
      scheme_record((i % 2 == 0) ? 0 : 1 + int'(draw(2)), between(200, 900), (i % 3 == 0) ? 40 : 0);
    end
    for (int i = 0; i < 4; i++) scheme_record(3, between(1200, 1800), 20);
    build.delete();
    for (int i = 0; i < 24; i++) begin
      add_random(between(32, 48));
      add_period(between(32, 64), between(1, 8));
    end
    send(record_packet(KEEP_FULL, 1'b0));
    for (int i = 0; i < 20; i++) add_random(1);
    send(record_packet(KEEP_FULL, 1'b0));
    build.delete();
    repeat (600) build.push_back(8'hFF);
    send(record_packet(KEEP_FULL, 1'b0));
    repeat (300) begin
      build.push_back(8'hFF);
      build.push_back(byte'(draw(256)));
    end
    send(record_packet(KEEP_FULL, 1'b0));

    // random bytes against runs of 0xFF, which expand most
    for (int i = 0; i < 20; i++) begin
      for (int j = 0; j < 32; j++) build.push_back(byte'(draw(255)));
      repeat (32) build.push_back(8'hFF);
    end
    send(record_packet(KEEP_FULL, 1'b0));

    // One run of 0xFF per record, after 32 literals that switch to scheme 2
    // and a second window of plain literals. The run gives a literal and a
    // copy of 8 to 13 escaped bytes at distance 1, which meets its return
    // check with nearly the largest literal deficit that a window can hold.
    for (int run = 10; run <= 14; run++) begin
      for (int lead = 25; lead <= 30; lead++) begin
        repeat (32 + lead) build.push_back(byte'(draw(255)));
        repeat (run) build.push_back(8'hFF);
        build.push_back(byte'(draw(255)));
        send(record_packet(KEEP_FULL, 1'b0));
      end
    end

    // A first check window that ends on a copy with a saving of exactly zero,
    // which keeps scheme 1: ten escaped literals each followed by a plain one,
    // eight more plain ones, then a 4-byte copy at distance 4 that completes at
    // the 32nd byte. The 18 plain literals cost 18 bits more than raw bytes, the
    // escaped ones as much, and the copy saves 18 (specification, Scheme switch).
    for (int i = 0; i < 10; i++) begin
      build.push_back(8'hFF);
      build.push_back(8'h40 + 8'(i));
    end
    for (int i = 0; i < 8; i++) build.push_back(8'h50 + 8'(i));
    for (int i = 0; i < 4; i++) build.push_back(8'h54 + 8'(i));
    for (int i = 0; i < 3; i++) build.push_back(8'h60 + 8'(i));
    send(record_packet(KEEP_FULL, 1'b0));
    wait_drained(40000, "alternating schemes");

    // pass-through off, then on again
    command(1, ADDRESS_CONTROL, 1);
    send_commands();
    scheme_record(0, 600, 0);
    scheme_record(1, 400, 30);
    command(1, ADDRESS_CONTROL, 3);
    send_commands();
    scheme_record(0, 600, 0);
    scheme_record(2, 400, 30);
    wait_drained(20000, "pass-through switched");
    $display("expansion checked on %0d records, worst %0d bytes out per 1000 in", expansion_count, expansion_worst_permille);
    finish_run(1'b0);
  endtask

  // CREDITS RUN
  task automatic settle_step(int expected, string what);
    wait_cycles(9 * int'(reg_step_dwell) + 200);
    check_servo_step(expected, what);
  endtask

  task automatic drain_to(int target, inout int step, input int status_words);
    int fill;
    int budget;
    fill = model_words() - data_popped;
    budget = fill - target;
    if (budget < 0) budget = 0;
    credit_budget = budget + status_words;
    wait_credits_used(20000, "drain to a fill level");
    wait_cycles(20);
    fill = model_words() - data_popped;
    step = step_settled(step, fill);
    settle_step(step, $sformatf("fill %0d words", fill));
    check_servo_status(4'b0111, 4'b0001, $sformatf("fill %0d words", fill));
  endtask

  // Bytes other than 0xFF, so that every literal costs one bit more than raw.
  function automatic void add_plain(int count);
    repeat (count) build.push_back(byte'(draw(255)));
  endfunction

  // Periodic bytes behind a run. Each run length moves the end of the
  // record's first word by up to one position, so that over the lengths the
  // freeze meets every lane of a history word.
  function automatic host_packet lane_record(int run);
    byte unsigned value;
    add_period(240, between(9, 40));
    value = build[0] ^ 8'h80;
    repeat (run) build.push_front(value);
    return record_packet(KEEP_FULL, 1'b0);
  endfunction

  // Literals, then copies of three bytes back to back, each from the start of
  // the record and none continuing the one before. The first check of 32
  // bytes counts them and keeps scheme 1, and the second, over literals,
  // switches to scheme 2 at a place that the first check's count decides.
  function automatic host_packet count_record(int place, int copies);
    int source;
    int previous;
    add_plain(place);
    previous = -1;
    for (int i = 0; i < copies; i++) begin
      source = between(0, place - 3);
      while (source == previous + 3 || source == previous) source = between(0, place - 3);
      for (int j = 0; j < 3; j++) build.push_back(build[source + j]);
      previous = source;
    end
    add_plain(100 - build.size());
    return record_packet(KEEP_FULL, 1'b0);
  endfunction

  // Plain bytes with six bytes from the record's start repeated at a chosen
  // place. The freeze holds byte 15 of such a record in the bucket stage after
  // the head-table read of byte 16 has come back, so a held lookup must keep
  // its own bucket to find the repeat placed there.
  function automatic host_packet repeat_record(int place);
    add_plain(place);
    for (int i = 0; i < 6; i++) build.push_back(build[1 + i]);
    add_plain(60 - build.size());
    return record_packet(KEEP_FULL, 1'b0);
  endfunction

  // Every record here is flushed, so its first word needs the segment of the
  // record two back. Credits come one at a time only while the host is
  // stalled, and stop as soon as that segment is sent and the pipeline runs
  // again. Each record then freezes a fixed number of positions after its
  // first word is complete.
  task automatic frozen_records();
    credit_always = 1'b0;
    add_random(2200);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_credits_used(20000, "credits left before the frozen records");
    credit_stalled = 1'b1;
    for (int run = 0; run < 12; run++) send(lane_record(run));
    for (int place = 5; place < 8; place++) send(count_record(place, 4));
    for (int place = 13; place < 18; place++) send(repeat_record(place));
    wait_host_idle(60000, "records frozen at their first word");
    credit_stalled = 1'b0;
    credit_always = 1'b1;
    wait_drained(20000, "records frozen at their first word");
  endtask

  int steady_addresses[9] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h09, 'h0A, 'h0B};

  task automatic run_credits();
    int fill;
    int step;
    longint words;
    int left;
    power_up(1'b0);

    // starvation until staging is full
    credit_always = 1'b0;
    add_random(2000);
    send(record_packet(KEEP_FULL, 1'b0));
    add_random(12000);
    send(record_packet(KEEP_FULL, 1'b0));
    add_text(1000);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_host_stalled(1500, 40000, "staging full");
    check_servo_status(4'b1111, 4'b1101, "staging full in a random record");
    if (data_words_seen + index_words_seen + status_words_seen != 0) fail("words left without credits");

    // single credits, then bursts
    credit_trickle = 40;
    wait_cycles(3000);
    credit_trickle = 0;
    for (int i = 0; i < 3; i++) begin
      credit_budget = 10;
      wait_cycles(500);
    end
    credit_always = 1'b1;
    wait_drained(60000, "after starvation");

    // freezes at chosen points of a record
    frozen_records();

    // fill level against the speed step
    settle_step(0, "empty staging");
    check_servo_status(4'b0111, 4'b0011, "empty staging");
    command(1, ADDRESS_STEP_BASE, 64);
    command(1, ADDRESS_STEP_SHIFT, 6);
    command(1, ADDRESS_STEP_HYST, 24);
    command(1, ADDRESS_STEP_DWELL, 64);
    command(1, ADDRESS_CONTROL, 2);
    send_commands();
    wait_host_idle(2000, "thresholds");
    credit_always = 1'b0;
    while (model_words() - data_popped - outstanding < 300) begin
      add_random(256);
      send(record_packet(KEEP_FULL, 1'b0));
      wait_host_idle(4000, "fill records");
    end
    wait_credits_used(20000, "credits left from before");
    wait_cycles(100);
    fill = model_words() - data_popped;
    step = step_settled(0, fill);
    settle_step(step, $sformatf("fill %0d words", fill));
    check_servo_status(4'b0111, 4'b0001, "filled");

    // status reads wait for credits behind queued data
    // There are more reads than the status queue of the egress holds. Those
    // after the third read registers that stay put while the data drains,
    // because they may execute only once credits come back.
    status_known_mask = 16'h00F0;
    status_known_value = {8'h00, 1'b0, 3'(step), 4'b0000};
    fill_known = 1'b1;
    command(0, ADDRESS_STATUS, 0);
    command(0, ADDRESS_FILL, 0);
    command(0, ADDRESS_WORDS_OUT, 0);
    foreach (steady_addresses[i]) command(0, steady_addresses[i], 0);
    send_commands();
    wait_cycles(300);
    fill_known = 1'b0;
    status_known_mask = 16'h0000;
    if (status_words_seen != 0) fail("status word left without a credit");
    drain_to(170, step, 3 + $size(steady_addresses));
    drain_to(80, step, 0);
    drain_to(50, step, 0);
    drain_to(30, step, 0);
    credit_always = 1'b1;
    send(filemark_packet(KEEP_FULL, 1'b0));
    wait_drained(20000, "fill test");
    step = step_settled(step, 0);
    settle_step(step, "drained");
    check_servo_status(4'b0111, 4'b0011, "drained");

    // credits over a core reset
    wait_cycles(300);
    credit_always = 1'b0;
    core_reset(RESET_CYCLES + int'(jitter(12)), "credits outstanding");
    add_text(1000);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_cycles(400);
    words = data_words_seen + index_words_seen + status_words_seen;
    left = outstanding;
    credit_budget = 5;
    wait_cycles(200);
    words = data_words_seen + index_words_seen + status_words_seen - words;
    if (words != longint'(5 + left)) fail($sformatf("%0d words for %0d credits after a core reset", words, 5 + left));
    credit_always = 1'b1;
    wait_drained(20000, "after the credit reset");
    finish_run(1'b0);
  endtask

  // REGISTERS RUN
  int register_addresses[18] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h07, 'h08,
                                 'h09, 'h0A, 'h0B, 'h0C, 'h0D, 'h0E, 'h0F, 'h40, 'hFF};

  task automatic read_all();
    foreach (register_addresses[i]) command(0, register_addresses[i], int'(draw(65536)));
    send_commands();
  endtask

  task automatic run_registers();
    power_up(1'b0);
    credit_always = 1'b1;

    // reset values
    status_known_mask = 16'h00FF;
    status_known_value = 16'h0000;
    read_all();
    wait_drained(4000, "reset values");

    // writable registers
    for (int i = 0; i < 4; i++) begin
      command(1, ADDRESS_CONTROL, int'(draw(65536)));
      command(1, ADDRESS_STEP_BASE, int'(draw(65536)));
      command(1, ADDRESS_STEP_SHIFT, between(0, 15));
      command(1, ADDRESS_STEP_HYST, int'(draw(65536)));
      command(1, ADDRESS_STEP_DWELL, between(16, 65535));
      command(0, ADDRESS_CONTROL, 0);
      command(0, ADDRESS_STEP_BASE, 0);
      command(0, ADDRESS_STEP_SHIFT, 0);
      command(0, ADDRESS_STEP_HYST, 0);
      command(0, ADDRESS_STEP_DWELL, 0);
      send_commands();
      wait_drained(4000, "writable registers");
    end
    command(1, ADDRESS_STEP_BASE, 'h0080);
    command(1, ADDRESS_STEP_SHIFT, 7);
    command(1, ADDRESS_STEP_HYST, 'h0020);
    command(1, ADDRESS_STEP_DWELL, 'h0100);
    command(1, ADDRESS_CONTROL, 3);
    send_commands();

    // read-only and unused addresses ignore writes
    status_known_mask = 16'h0000;
    foreach (register_addresses[i]) begin
      if (register_addresses[i] == 'h00 || register_addresses[i] > 'h05) command(1, register_addresses[i], int'(draw(65536)));
    end
    send_commands();
    read_all();
    wait_drained(4000, "read-only registers");

    // records with reserved packets and reads between them
    for (int i = 0; i < 10; i++) begin
      add_any(between(1, 600));
      send(record_packet(KEEP_RANDOM, 1'b1));
      if (draw(3) == 0) send(reserved_packet(between(1, 3), 1'b1));
      if (draw(2) == 0) send(filemark_packet(KEEP_RANDOM, 1'b1));
      command(0, ADDRESS_RECORDS, 0);
      command(0, ADDRESS_BYTES_IN, 0);
      command(0, ADDRESS_WORDS_OUT, 0);
      command(0, ADDRESS_RESERVED_BEATS, 0);
      send_commands();
    end
    send(reserved_packet(1, 1'b0));
    send(reserved_packet(4, 1'b1));
    command(0, ADDRESS_STATUS, 0);
    command(0, ADDRESS_STATUS, 0);
    command(0, ADDRESS_RESERVED_BEATS, 0);
    send_commands();
    wait_drained(20000, "records with reads");

    // both segments free once every trailer has gone
    status_known_mask = 16'h008B;
    status_known_value = 16'h0000;
    command(0, ADDRESS_STATUS, 0);
    send_commands();
    wait_drained(2000, "status with staging empty");
    status_known_mask = 16'h0000;

    // a status read while data is queued
    credit_always = 1'b0;
    add_random(4000);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_host_idle(8000, "queued data");
    wait_credits_used(20000, "credits left from before");
    wait_cycles(100);
    fill_known = 1'b1;
    status_known_mask = 16'h008B;
    status_known_value = model.data_words[model.data_words.size() - 1].segment ? 16'h0002 : 16'h0001;
    command(0, ADDRESS_FILL, 0);
    command(0, ADDRESS_WORDS_OUT, 0);
    command(0, ADDRESS_STATUS, 0);
    send_commands();
    wait_host_idle(2000, "reads behind queued data");
    fill_known = 1'b0;
    status_known_mask = 16'h0000;
    wait_cycles(300);
    credit_always = 1'b1;
    wait_drained(20000, "status behind queued data");

    // writes between records apply from the next record
    add_text(500);
    send(record_packet(KEEP_FULL, 1'b0));
    command(1, ADDRESS_CONTROL, 0);
    send_commands();
    add_text(300);
    send(record_packet(KEEP_FULL, 1'b0));
    add_random(300);
    send(record_packet(KEEP_FULL, 1'b0));
    command(1, ADDRESS_CONTROL, 2);
    command(0, ADDRESS_CONTROL, 0);
    send_commands();
    add_random(300);
    send(record_packet(KEEP_FULL, 1'b0));
    add_repetitive(300);
    send(record_packet(KEEP_FULL, 1'b0));
    send(reserved_packet(2, 1'b0));
    command(1, ADDRESS_CONTROL, 1);
    send_commands();
    add_random(400);
    send(record_packet(KEEP_FULL, 1'b0));
    command(1, ADDRESS_CONTROL, 3);
    command(1, ADDRESS_STEP_DWELL, 'h0040);
    command(0, ADDRESS_STEP_DWELL, 0);
    send_commands();
    add_random(400);
    send(record_packet(KEEP_FULL, 1'b0));
    wait_drained(20000, "writes between records");
    finish_run(1'b0);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) << 20) ^ longint'(seed);
    timing_state = 64'hD1B54A32D192ED03 ^ (longint'(seed) << 24) ^ longint'(seed);
    for (int i = 0; i < 8; i++) begin
      void'(draw(2));
      void'(jitter(2));
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "window": run_window();
      "latency": run_latency();
      "short": run_short();
      "schemes": run_schemes();
      "credits": run_credits();
      "registers": run_registers();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
  end

  // WATCHDOG
  initial begin
    #(4.0e6);
    fail_now($sformatf("watchdog: test %s still running after 4 ms", test_name));
  end

endmodule
