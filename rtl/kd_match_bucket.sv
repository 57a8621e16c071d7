// Head table read and update, with forwarding of the updates still in flight.
module kd_match_bucket #(
  parameter int WAYS = 2
) (
  input  logic        clk,
  input  logic        advance_clk,   // clk gated by !hold
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        advanced,
  input  logic        read_enable,
  input  logic [8:0]  read_hash,
  input  logic [9:0]  insert_address,
  output logic [WAYS-1:0][9:0] candidates,
  output logic [1:0]  count,
  output logic        table_ready
);

  logic       stage1_lookup;
  logic       stage2_lookup;
  logic       stage3_lookup;
  logic       stage4_lookup;
  logic [8:0] stage1_hash;
  logic [8:0] stage2_hash;
  logic [8:0] stage3_hash;
  logic [8:0] stage4_hash;

  logic [3:0]  select;
  logic [3:0]  select_next;
  logic [31:0] read_data;
  logic [31:0] captured;
  logic [31:0] saved;
  logic [31:0] memory_bucket;
  logic [31:0] bucket;
  logic [31:0] inserted;
  logic [31:0] stage3_bucket;
  logic [31:0] stage4_bucket;
  logic [31:0] stage5_bucket;

  logic        write_enable;
  logic        memory_read;
  logic [8:0]  write_hash;
  logic [31:0] write_data;
  logic [8:0]  clear_index;

  logic        saved_clk;

  // LOOKUP PIPELINE
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_lookup <= 1'b0;
      stage2_lookup <= 1'b0;
      stage3_lookup <= 1'b0;
      stage4_lookup <= 1'b0;
    end else begin
      stage1_lookup <= read_enable;
      stage2_lookup <= stage1_lookup;
      stage3_lookup <= stage2_lookup;
      stage4_lookup <= stage3_lookup;
    end
  end

  always_ff @(posedge advance_clk) begin
    stage1_hash <= read_hash;
    stage2_hash <= stage1_hash;
    stage3_hash <= stage2_hash;
    stage4_hash <= stage3_hash;
  end

  // FORWARDING SELECT
  // A read misses the writes of the lookups in the three stages ahead of it.
  // By the time it reaches stage 2 their buckets sit in stages 3 to 5.
  always_comb begin
    select_next = 4'b1000;
    if (stage2_lookup && stage1_hash == stage2_hash) begin
      select_next = 4'b0001;
    end else if (stage3_lookup && stage1_hash == stage3_hash) begin
      select_next = 4'b0010;
    end else if (stage4_lookup && stage1_hash == stage4_hash) begin
      select_next = 4'b0100;
    end
  end

  always_ff @(posedge advance_clk) begin
    select <= select_next;
  end

  // MEMORY
  // The macro has no conflict handling, so a read of the bucket that port B
  // writes in the same cycle is dropped. Forwarding supplies that bucket.
  assign memory_read = read_enable && !(write_enable && write_hash == read_hash);

  kd_sram_head u_memory (
    .clk           (clk),
    .read_enable   (memory_read),
    .read_address  (read_hash),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_hash),
    .write_data    (write_data)
  );

  // The capture flop loads every cycle, so nothing sits between the macro and
  // its D pin. The copy keeps the first value for a stage 2 held longer.
  always_ff @(posedge clk) begin
    captured <= read_data;
  end

  kd_clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (advanced),
    .test_enable (scan_en),
    .gated_clk   (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved <= captured;
  end

  assign memory_bucket = advanced ? captured : saved;

  // BUCKET LOOP
  assign bucket = ({32{select[0]}} & stage3_bucket)
                | ({32{select[1]}} & stage4_bucket)
                | ({32{select[2]}} & stage5_bucket)
                | ({32{select[3]}} & memory_bucket);

  assign count = bucket[31:30];

  for (genvar w = 0; w < WAYS; w++) begin : g_candidate
    assign candidates[w] = bucket[10 * w +: 10];
  end

  always_comb begin
    inserted = 32'd0;
    if (count >= 2'(WAYS)) begin
      inserted[31:30] = 2'(WAYS);
    end else begin
      inserted[31:30] = count + 2'd1;
    end
    inserted[9:0] = insert_address;
    for (int w = 1; w < WAYS; w++) begin
      inserted[10 * w +: 10] = bucket[10 * (w - 1) +: 10];
    end
  end

  always_ff @(posedge advance_clk) begin
    stage3_bucket <= inserted;
    stage4_bucket <= stage3_bucket;
    stage5_bucket <= stage4_bucket;
  end

  // WRITE BACK AND CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_index <= 9'd0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      clear_index <= clear_index + 9'd1;
      if (clear_index == 9'd511) begin
        table_ready <= 1'b1;
      end
    end
  end

  assign write_enable = !table_ready || (stage3_lookup && !hold);
  assign write_hash   = table_ready ? stage3_hash : clear_index;
  assign write_data   = table_ready ? stage3_bucket : 32'd0;

endmodule
