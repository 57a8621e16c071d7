  // QUEUE ENTRIES
  // An entry at or beyond queue_count is rewritten before it is read, so the
  // entries must agree only below the count. Entry 0 is the top of each
  // flattened array.
  always @* begin
    for (int entry = 0; entry < 6; entry++) begin
      if (entry < original_queue_count) begin
        assert (original_queue_kind[2*(5 - entry) +: 2] == mutant_queue_kind[2*(5 - entry) +: 2]);
        assert (original_queue_value[8*(5 - entry) +: 8] == mutant_queue_value[8*(5 - entry) +: 8]);
        assert (original_queue_first[5 - entry] == mutant_queue_first[5 - entry]);
        assert (original_queue_last[5 - entry] == mutant_queue_last[5 - entry]);
      end
    end
  end
