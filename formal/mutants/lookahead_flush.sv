  // NEIGHBOURS
  // kd_match takes a byte only while the pipeline does not hold.
  always @* begin
    assume (!(arrival && hold));
  end

  // FLUSH BITS
  // The flush bit travels with its item through the match search and is used
  // only with the last item of a record, so it must agree there.
  always @* begin
    if (original_issue && original_issue_last) begin
      assert (original_issue_flush == mutant_issue_flush);
    end
    for (int i = 0; i < 3; i++) begin
      if (rst_n && i < original_u_lookahead_count && original_u_lookahead_slot_last[i]) begin
        assert (original_u_lookahead_slot_flush[i] == mutant_u_lookahead_slot_flush[i]);
      end
    end
  end
