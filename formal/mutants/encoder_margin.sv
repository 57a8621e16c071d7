  // COPY STATE
  // A short copy holds at most one escape per byte taken so far.
  always @* begin
    if (rst_n && original_copy_running) begin
      assert (original_copy_count >= 9'd2);
      assert (original_copy_left < original_copy_count);
      if (original_copy_count <= 9'd15) begin
        assert (original_copy_escapes <= original_copy_count - 9'(original_copy_left));
      end
    end
  end

  // SAVING
  // Only a plain literal lowers the saving, by one per byte, and the window
  // restarts at every check, so the saving is never below minus the bytes
  // counted since the last check (at most 31).
  always @* begin
    if (rst_n) begin
      assert ($signed({original_saving[7], original_saving}) >= -$signed({4'd0, original_account_bytes}));
      assert ($signed({original_parse_both_saving[7], original_parse_both_saving})
              >= -$signed({2'd0, original_parse_both_bytes}));
      assert (original_parse_early_bytes <= 6'd32);
      assert (original_parse_both_bytes <= 7'(original_parse_early_bytes) + 7'd32);
      if (!original_parse_early_valid) begin
        assert (original_parse_early_bytes == 6'd0);
      end
      if (!original_parse_late_valid) begin
        assert (original_parse_both_bytes == 7'(original_parse_early_bytes));
      end
      if (original_parse_late_valid) begin
        assert ($signed(original_parse_late_saving) >= -8'sd1);
      end else begin
        assert (original_parse_late_saving == 8'd0);
      end
    end
  end

  // MARGINS
  // The mutant's margin is 8 lower only where it is still 32 or more, so
  // every return check with a saving of -31 or more decides alike.
  function automatic logic close(input logic [7:0] original, input logic [7:0] mutant);
    close = original == mutant
         || (original == mutant + 8'd8 && $signed(mutant) >= 8'sd32 && $signed(original) > $signed(mutant));
  endfunction

  always @* begin
    assert (close(original_parse_early_margin, mutant_parse_early_margin));
    assert (close(original_parse_both_margin, mutant_parse_both_margin));
  end
