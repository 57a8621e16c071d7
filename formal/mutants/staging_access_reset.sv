  // READ PIPELINE
  // The mutant's flop loads read_issue at every edge, and read_issue is 0
  // while the unit is in reset. The two flops differ only in the first cycle
  // of a reset, where the original is cleared at once and the mutant keeps
  // its value up to the next edge. return_valid is held clear in that cycle.
  always @* begin
    if (!$initstate && !(!rst_n && previous_rst_n)) begin
      assert (original_access_valid == mutant_access_valid);
    end
  end
