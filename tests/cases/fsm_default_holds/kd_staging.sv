// Segment machines of the staging unit with a three-bit state whose default branch holds the state.
module kd_staging (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] closing,
  input  logic [1:0] touched,
  input  logic [1:0] data_done,
  input  logic [1:0] trailer_done,
  output logic [1:0] segment_busy
);

  localparam logic [2:0] SEGMENT_FREE     = 3'd0;
  localparam logic [2:0] SEGMENT_FILLING  = 3'd1;
  localparam logic [2:0] SEGMENT_DRAINING = 3'd2;
  localparam logic [2:0] SEGMENT_TRAILER  = 3'd3;

  for (genvar s = 0; s < 2; s++) begin : gen_segment
    (* fsm_encoding = "none" *) logic [2:0] state;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= SEGMENT_FREE;
      end else begin
        case (state)
          SEGMENT_FREE: begin
            if (closing[s]) begin
              state <= SEGMENT_DRAINING;
            end else if (touched[s]) begin
              state <= SEGMENT_FILLING;
            end
          end
          SEGMENT_FILLING: begin
            if (closing[s]) begin
              state <= SEGMENT_DRAINING;
            end
          end
          SEGMENT_DRAINING: begin
            if (data_done[s]) begin
              state <= SEGMENT_TRAILER;
            end
          end
          SEGMENT_TRAILER: begin
            if (trailer_done[s]) begin
              state <= SEGMENT_FREE;
            end
          end
          default: begin
            state <= state;
          end
        endcase
      end
    end

    assign segment_busy[s] = state != SEGMENT_FREE;
  end

endmodule
