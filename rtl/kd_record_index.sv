// Record index of each segment and its read-out as the segment trailer.
module kd_record_index (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ENTRY WRITES
  input  logic [1:0]        entry_write,
  input  logic [1:0][7:0]   entry_number,
  input  logic [1:0][47:0]  entry_data,

  // SEGMENT HANDSHAKE
  input  logic [1:0]        trailer_pending,
  output logic [1:0]        trailer_done,

  // EGRESS
  output logic              index_valid,
  output logic [7:0]        index_number,
  output logic [47:0]       index_entry,
  output logic              index_last,
  output logic              index_segment,
  input  logic              index_take
);

  localparam int READ_DEPTH = 4;  // index words queued or in flight

  logic [8:0] entry_count [2];
  logic [1:0] trailer_issued;

  // TRAILER SEQUENCE
  logic       trailer_segment;
  logic [7:0] read_number;
  logic [2:0] reserved;
  logic       read_last;
  logic       read_room;
  logic       read_issue;

  // The room is counted from registers only, which gives four index words
  // in five cycles and keeps the egress decision off this path.
  assign read_last  = entry_count[trailer_segment] == {1'b0, read_number} + 9'd1;
  assign read_room  = reserved != 3'(READ_DEPTH);
  assign read_issue = trailer_pending[trailer_segment] && !trailer_issued[trailer_segment] && read_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_segment <= 1'b0;
      read_number     <= '0;
      reserved        <= '0;
    end else begin
      if (read_issue) begin
        if (read_last) begin
          trailer_segment <= !trailer_segment;
          read_number     <= '0;
        end else begin
          read_number <= read_number + 8'd1;
        end
      end
      reserved <= reserved + 3'(read_issue) - 3'(index_take);
    end
  end

  // READ PIPELINE
  logic       access_valid;
  logic       access_segment;
  logic [7:0] access_number;
  logic       access_last;
  logic       return_valid;
  logic       return_segment;
  logic [7:0] return_number;
  logic       return_last;
  logic       forward_valid;
  logic       forward_segment;
  logic [7:0] forward_number;
  logic       forward_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid    <= 1'b0;
      access_segment  <= 1'b0;
      access_number   <= '0;
      access_last     <= 1'b0;
      return_valid    <= 1'b0;
      return_segment  <= 1'b0;
      return_number   <= '0;
      return_last     <= 1'b0;
      forward_valid   <= 1'b0;
      forward_segment <= 1'b0;
      forward_number  <= '0;
      forward_last    <= 1'b0;
    end else begin
      access_valid    <= read_issue;
      access_segment  <= trailer_segment;
      access_number   <= read_number;
      access_last     <= read_last;
      return_valid    <= access_valid;
      return_segment  <= access_segment;
      return_number   <= access_number;
      return_last     <= access_last;
      forward_valid   <= return_valid;
      forward_segment <= return_segment;
      forward_number  <= return_number;
      forward_last    <= return_last;
    end
  end

  // MEMORIES
  logic [47:0] entry_capture [2];

  for (genvar m = 0; m < 2; m++) begin : gen_memory
    logic        write_select;
    logic        read_select;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [47:0] write_entry;
    logic        write_clk;
    logic [47:0] read_data;
    logic        capture_clk;
    logic [47:0] captured;

    assign write_select = entry_write[m];
    assign read_select  = read_issue && trailer_segment == 1'(m);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write  <= 1'b0;
      end else begin
        enable <= write_select || read_select;
        write  <= write_select;
      end
    end

    always_ff @(posedge clk) begin
      address <= write_select ? entry_number[m] : read_number;
    end

    kd_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_select),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_entry <= entry_data[m];
    end

    kd_sram_index u_memory (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_entry),
      .read_data  (read_data)
    );

    kd_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (return_valid && return_segment == 1'(m)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_data;
    end

    assign entry_capture[m] = captured;

    // Counts clear when the trailer has left, before the segment refills.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_count[m]    <= '0;
        trailer_issued[m] <= 1'b0;
      end else begin
        if (trailer_done[m]) begin
          entry_count[m]    <= '0;
          trailer_issued[m] <= 1'b0;
        end else begin
          if (write_select) begin
            entry_count[m] <= entry_count[m] + 9'd1;
          end
          if (read_select && read_last) begin
            trailer_issued[m] <= 1'b1;
          end
        end
      end
    end

    assign trailer_done[m] = index_take && index_last && index_segment == 1'(m);
  end

  // OUTPUT QUEUE
  logic [2:0] output_count;

  kd_staging_fifo #(
    .WIDTH (58),
    .DEPTH (READ_DEPTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (forward_valid),
    .push_data ({forward_segment, forward_last, forward_number, entry_capture[forward_segment]}),
    .pop       (index_take),
    .head_data ({index_segment, index_last, index_number, index_entry}),
    .count     (output_count)
  );

  assign index_valid = output_count != 3'd0;

endmodule
