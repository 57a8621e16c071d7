// Egress port: credits, word selection and the east output registers.
module kd_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_clear,
  input  logic        link_up,

  // FORMATTER
  input  logic        fmt_credit,
  output logic        fmt_tvalid,
  output logic [63:0] fmt_tdata,
  output logic [7:0]  fmt_tkeep,
  output logic        fmt_tlast,
  output logic [1:0]  fmt_ttype,
  output logic        fmt_tsegment,
  output logic        fmt_link_up,

  // STATUS WORDS
  input  logic        status_valid,
  input  logic [7:0]  status_address,
  input  logic [15:0] status_data,
  output logic        status_ready,

  // DATA WORDS
  input  logic        data_valid,
  input  logic [63:0] data_word,
  input  logic [7:0]  data_keep,
  input  logic        data_last,
  input  logic        data_segment,
  input  logic        data_pending,
  output logic        data_take,

  // INDEX WORDS
  input  logic        index_valid,
  input  logic [7:0]  index_number,
  input  logic [47:0] index_entry,
  input  logic        index_last,
  input  logic        index_segment,
  output logic        index_take
);

  import kd_pkg::*;

  // STATUS QUEUE
  logic        status_push;
  logic [7:0]  queued_address;
  logic [15:0] queued_data;
  logic [2:0]  status_count;
  logic        status_pending;
  logic        status_take;

  assign status_ready = status_count != 3'd4;
  assign status_push  = status_valid && status_ready;

  // Kept in a register of its own, since it steers every output bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else begin
      status_pending <= (status_count + 3'(status_push) - 3'(status_take)) != 3'd0;
    end
  end

  kd_staging_fifo #(
    .WIDTH (24),
    .DEPTH (4)
  ) u_status (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (status_push),
    .push_data ({status_address, status_data}),
    .pop       (status_take),
    .head_data ({queued_address, queued_data}),
    .count     (status_count)
  );

  // CREDITS
  // The credit input and the link state it was sent under are sampled
  // together, so a pulse from before the link came up is never counted.
  logic       credit_sample;
  logic       credit_link;
  logic [7:0] credit_count;
  logic       credit_add;
  logic       can_send;
  logic       send;

  assign credit_add = credit_sample && credit_link && fmt_link_up && credit_count != 8'd255;
  assign can_send   = fmt_link_up && credit_count != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_sample <= 1'b0;
      credit_link   <= 1'b0;
      credit_count  <= '0;
    end else begin
      credit_sample <= fmt_credit;
      credit_link   <= fmt_link_up;
      if (!fmt_link_up) begin
        credit_count <= '0;
      end else if (credit_add && !send) begin
        credit_count <= credit_count + 8'd1;
      end else if (send && !credit_add) begin
        credit_count <= credit_count - 8'd1;
      end
    end
  end

  // SELECTION
  assign status_take = can_send && status_pending;
  assign data_take   = can_send && !status_pending && data_valid;
  assign index_take  = can_send && !status_pending && !data_pending && index_valid;
  assign send        = status_take || data_take || index_take;

  // OUTPUT REGISTERS
  logic        output_clk;
  logic [63:0] next_data;
  logic [7:0]  next_keep;
  logic        next_last;
  logic [1:0]  next_type;
  logic        next_segment;

  always_comb begin
    if (status_pending) begin
      next_data    = {queued_address, 40'h0, queued_data};
      next_keep    = 8'hFF;
      next_last    = 1'b1;
      next_type    = WORD_STATUS;
      next_segment = 1'b0;
    end else if (data_valid) begin
      next_data    = data_word;
      next_keep    = data_keep;
      next_last    = data_last;
      next_type    = WORD_DATA;
      next_segment = data_segment;
    end else begin
      next_data    = {8'h00, index_number, index_entry};
      next_keep    = 8'hFF;
      next_last    = index_last;
      next_type    = WORD_INDEX;
      next_segment = index_segment;
    end
  end

  kd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_tdata    <= '0;
      fmt_tkeep    <= '0;
      fmt_tlast    <= 1'b0;
      fmt_ttype    <= WORD_DATA;
    end else begin
      fmt_tdata    <= next_data;
      fmt_tkeep    <= next_keep;
      fmt_tlast    <= next_last;
      fmt_ttype    <= next_type;
      fmt_tsegment <= next_segment;
    end
  end

  // PORT CONTROL
  // The reset synchronizer clears these through their D inputs one cycle
  // before the rest of the domain, so they change only on a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_tvalid  <= 1'b0;
      fmt_link_up <= 1'b0;
    end else begin
      fmt_tvalid  <= send && !port_clear;
      fmt_link_up <= link_up && !port_clear;
    end
  end

endmodule
