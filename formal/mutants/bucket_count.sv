  // NEIGHBOURS
  // kd_match issues a lookup only for a byte taken from its queue, and takes
  // bytes only once the table is ready. A core reset clears both at once.
  always @* begin
    assume (!read_enable || original_table_ready);
  end

  // BUCKET PAIRS
  // A bucket of the mutant may hold a count of 3 where the original holds 2,
  // and is otherwise equal. The head table is written only with such pairs
  // and cleared to zero after every reset, so a read returns such a pair.
  function automatic logic related(input logic [31:0] original, input logic [31:0] mutant);
    related = original[29:0] == mutant[29:0]
           && (original[31:30] == mutant[31:30] || (original[31:30] == 2'd2 && mutant[31:30] == 2'd3));
  endfunction

  always @* begin
    assume (related(u_bucket_u_memory_read_data, mutant_u_bucket_u_memory_read_data));
  end

  // kd_match reads the count only as count > 0 and count > 1.
  always @* begin
    assert ((original_count > 2'd0) == (mutant_count > 2'd0));
    assert ((original_count > 2'd1) == (mutant_count > 2'd1));
    if (original_u_bucket_u_memory_write_enable) begin
      assert (related(original_u_bucket_u_memory_write_data, mutant_u_bucket_u_memory_write_data));
    end
    assert (related(original_u_bucket_captured, mutant_u_bucket_captured));
    assert (related(original_u_bucket_saved, mutant_u_bucket_saved));
    assert (related(original_u_bucket_stage3_bucket, mutant_u_bucket_stage3_bucket));
    assert (related(original_u_bucket_stage4_bucket, mutant_u_bucket_stage4_bucket));
    assert (related(original_u_bucket_stage5_bucket, mutant_u_bucket_stage5_bucket));
  end
