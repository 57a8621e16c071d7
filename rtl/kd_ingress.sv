// Host stream ingress: separates packets and hands on one byte per cycle.
module kd_ingress
  import kd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_clear,
  input  logic        scan_en,

  // HOST STREAM
  input  logic        host_tvalid,
  output logic        host_tready,
  output logic        host_link_up,
  input  logic [31:0] host_tdata,
  input  logic [3:0]  host_tkeep,
  input  logic        host_tlast,
  input  logic [1:0]  host_ttype,

  // PIPELINE STATE
  input  logic        table_ready,
  input  logic        pipe_hold,
  input  logic        match_idle,
  input  logic        encoder_idle,
  input  logic        packer_idle,
  input  logic        control_flush,

  // ITEMS TO MATCH SEARCH
  output logic        ib_valid,
  input  logic        ib_ready,
  output logic [7:0]  ib_byte,
  output logic        ib_first,
  output logic        ib_last,
  output logic [1:0]  ib_kind,
  output logic        ib_flush,

  // COMMANDS TO REGISTERS
  output logic        command_valid,
  input  logic        command_ready,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [15:0] command_data,

  // COUNTER EVENTS
  output logic [2:0]  bytes_taken,
  output logic        reserved_beat
);

  localparam int QUEUE_DEPTH = 6;
  localparam int READY_LIMIT = 2;

  // BEAT REGISTER
  logic        beat_clk;
  logic        beat_tvalid;
  logic        beat_offered;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic [1:0]  beat_type;

  // The beat register captures only while host_tready is high, so the
  // handshake is decided from the delayed copy of host_tready.
  kd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (host_tready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_keep <= '0;
      beat_last <= 1'b0;
      beat_type <= HOST_DATA;
    end else begin
      beat_data <= host_tdata;
      beat_keep <= host_tkeep;
      beat_last <= host_tlast;
      beat_type <= host_ttype;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_tvalid  <= 1'b0;
      beat_offered <= 1'b0;
    end else begin
      beat_tvalid  <= host_tvalid;
      beat_offered <= host_tready;
    end
  end

  logic beat_taken;
  assign beat_taken = beat_tvalid && beat_offered;

  // PACKET TYPE
  logic       in_packet;
  logic [1:0] packet_type;
  logic       record_has_bytes;
  logic [1:0] beat_kind;

  assign beat_kind = in_packet ? packet_type : beat_type;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet        <= 1'b0;
      packet_type      <= HOST_DATA;
      record_has_bytes <= 1'b0;
    end else if (beat_taken) begin
      in_packet <= !beat_last;

      if (!in_packet) begin
        packet_type <= beat_type;
      end

      if (beat_kind == HOST_DATA) begin
        record_has_bytes <= !beat_last && (record_has_bytes || beat_keep != 4'b0000);
      end
    end
  end

  // KEPT LANES IN ORDER
  logic [2:0] lane_rank [4];
  logic [2:0] beat_bytes;
  logic [7:0] packed_byte [4];

  always_comb begin
    lane_rank[0] = 3'd0;
    for (int lane = 1; lane < 4; lane++) begin
      lane_rank[lane] = lane_rank[lane-1] + {2'b00, beat_keep[lane-1]};
    end
    beat_bytes = lane_rank[3] + {2'b00, beat_keep[3]};
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      packed_byte[slot] = 8'h00;
      for (int lane = 0; lane < 4; lane++) begin
        if (beat_keep[lane] && lane_rank[lane] == slot[2:0]) begin
          packed_byte[slot] = beat_data[8*lane +: 8];
        end
      end
    end
  end

  // ITEMS FROM THE BEAT
  logic       data_beat;
  logic       empty_record;
  logic       file_mark;
  logic       close_record;
  logic [2:0] new_items;
  logic [1:0] new_kind  [4];
  logic [7:0] new_value [4];
  logic       new_first [4];
  logic       new_last  [4];

  assign data_beat    = beat_taken && beat_kind == HOST_DATA;
  assign empty_record = data_beat && beat_last && beat_bytes == 3'd0 && !record_has_bytes;
  assign file_mark    = beat_taken && beat_kind == HOST_FILEMARK && beat_last;

  // A last beat without bytes ends a record whose final byte is still queued.
  assign close_record = data_beat && beat_last && beat_bytes == 3'd0 && record_has_bytes;

  always_comb begin
    if (data_beat) begin
      new_items = beat_bytes;
    end else begin
      new_items = 3'd0;
    end

    if (empty_record || file_mark) begin
      new_items = 3'd1;
    end

    for (int slot = 0; slot < 4; slot++) begin
      new_kind[slot]  = ITEM_BYTE;
      new_value[slot] = packed_byte[slot];
      new_first[slot] = slot == 0 && !record_has_bytes;
      new_last[slot]  = beat_last && slot[2:0] == beat_bytes - 3'd1;
    end

    if (empty_record) begin
      new_kind[0]  = ITEM_EMPTY;
      new_first[0] = 1'b1;
      new_last[0]  = 1'b1;
    end

    if (file_mark) begin
      new_kind[0]  = ITEM_FILEMARK;
      new_first[0] = 1'b1;
      new_last[0]  = 1'b1;
    end
  end

  // ITEM QUEUE
  logic       queue_clk;
  logic [2:0] queue_count;
  logic [1:0] queue_kind  [QUEUE_DEPTH];
  logic [7:0] queue_value [QUEUE_DEPTH];
  logic       queue_first [QUEUE_DEPTH];
  logic       queue_last  [QUEUE_DEPTH];
  logic [3:0] view_count;

  assign view_count = {1'b0, queue_count} + {1'b0, new_items};

  // QUEUED ITEMS FOLLOWED BY ARRIVING ITEMS
  logic [1:0] view_kind  [QUEUE_DEPTH + 1];
  logic [7:0] view_value [QUEUE_DEPTH + 1];
  logic       view_first [QUEUE_DEPTH + 1];
  logic       view_last  [QUEUE_DEPTH + 1];

  always_comb begin
    for (int position = 0; position <= QUEUE_DEPTH; position++) begin
      view_kind[position]  = ITEM_BYTE;
      view_value[position] = 8'h00;
      view_first[position] = 1'b0;
      view_last[position]  = 1'b0;

      if (position < QUEUE_DEPTH && 3'(position) < queue_count) begin
        view_kind[position]  = queue_kind[position];
        view_value[position] = queue_value[position];
        view_first[position] = queue_first[position];
        view_last[position]  = queue_last[position] || (3'(position) == queue_count - 3'd1 && close_record);
      end

      for (int slot = 0; slot < 4; slot++) begin
        if (slot <= position && queue_count == 3'(position - slot) && 3'(slot) < new_items) begin
          view_kind[position]  = new_kind[slot];
          view_value[position] = new_value[slot];
          view_first[position] = new_first[slot];
          view_last[position]  = new_last[slot];
        end
      end
    end
  end

  // HEAD ITEM
  logic head_waits;
  logic handed;

  // A byte that is not known to be last waits until a later byte or the
  // record's last beat arrives, so that ib_last is exact.
  assign head_waits = view_kind[0] == ITEM_BYTE && !view_last[0] && view_count == 4'd1;

  assign ib_valid = view_count != 4'd0 && !head_waits && !pipe_hold;
  assign ib_byte  = view_value[0];
  assign ib_first = view_first[0];
  assign ib_last  = view_last[0];
  assign ib_kind  = view_kind[0];
  assign ib_flush = control_flush;

  assign handed = ib_valid && ib_ready;

  // QUEUE SHIFT AND FILL
  logic queue_enable;

  assign queue_enable = handed || new_items != 3'd0 || close_record;

  kd_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_kind[entry]  <= ITEM_BYTE;
        queue_value[entry] <= 8'h00;
        queue_first[entry] <= 1'b0;
        queue_last[entry]  <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_kind[entry]  <= handed ? view_kind[entry + 1] : view_kind[entry];
        queue_value[entry] <= handed ? view_value[entry + 1] : view_value[entry];
        queue_first[entry] <= handed ? view_first[entry + 1] : view_first[entry];
        queue_last[entry]  <= handed ? view_last[entry + 1] : view_last[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= 3'(view_count - {3'b000, handed});
    end
  end

  // CONFIGURATION COMMAND
  logic command_clk;
  logic command_load;
  logic command_pending;
  logic pipeline_empty;
  logic empty_seen;

  assign command_load = beat_taken && beat_kind == HOST_CONFIG;

  kd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write   <= 1'b0;
      command_address <= 8'h00;
      command_data    <= 16'h0000;
    end else begin
      command_write   <= beat_data[31];
      command_address <= beat_data[23:16];
      command_data    <= beat_data[15:0];
    end
  end

  // The pipeline must be seen empty in two cycles in a row, so that an idle
  // flag registered a cycle after the last hand-on cannot release a command.
  assign pipeline_empty = view_count == 4'd0 && match_idle && encoder_idle && packer_idle;
  assign command_valid  = command_pending && empty_seen && pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      empty_seen      <= 1'b0;
    end else begin
      empty_seen <= pipeline_empty;

      if (command_load) begin
        command_pending <= 1'b1;
      end else if (command_valid && command_ready) begin
        command_pending <= 1'b0;
      end
    end
  end

  // COUNTER EVENTS
  assign bytes_taken   = data_beat ? beat_bytes : 3'd0;
  assign reserved_beat = beat_taken && beat_kind == HOST_RESERVED;

  // PORT CONTROLS
  logic [3:0] backlog;
  logic       beat_room;
  logic       command_block;

  // A beat may be offered in the cycle that host_tready is high, so after
  // that cycle ready stays low until the bytes of that beat are counted.
  assign backlog       = view_count - {3'b000, handed};
  assign beat_room     = !host_tready && backlog <= 4'(READY_LIMIT);
  assign command_block = command_pending || command_load;

  always_ff @(posedge clk) begin
    host_link_up <= !port_clear && table_ready;
    host_tready  <= !port_clear && table_ready && host_link_up && !pipe_hold && !command_block && beat_room;
  end

endmodule
