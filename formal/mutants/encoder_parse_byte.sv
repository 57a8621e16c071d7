  // NEIGHBOURS
  // The ingress makes an empty record or a file mark a record of one item,
  // with first and last set, and the match search keeps the item order.
  logic record_open = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      record_open <= 1'b0;
    end else if (mt_valid && !original_pipe_hold) begin
      record_open <= !mt_last;
    end
  end

  always @* begin
    if (rst_n && mt_valid && mt_kind != 2'd0) begin
      assume (mt_last && !record_open);
    end
  end

  // MARKERS IN THE PARSE STAGE
  // Between records no copy runs and scheme 1 is back, so a marker never
  // reaches the raw byte field.
  always @* begin
    if (rst_n) begin
      assert (original_u_encoder_record_open == record_open);
      if (!record_open) begin
        assert (!original_u_encoder_copy_running);
        assert (!original_u_encoder_parse_valid || original_u_encoder_parse_last);
        assert (original_u_encoder_parse_valid || !original_u_encoder_scheme_raw);
      end
      if (original_u_encoder_parse_valid) begin
        assert (original_u_encoder_parse_is_byte == (original_u_encoder_parse_kind == 2'd0));
      end
      if (original_u_encoder_parse_valid && original_u_encoder_parse_kind != 2'd0) begin
        assert (!original_u_encoder_scheme_raw);
        assert (!original_u_encoder_parse_early_valid);
        assert (!original_u_encoder_parse_late_valid);
      end
    end
  end

  // WORDS WITHOUT A VALID FLAG
  // The symbol differs only in cycles without an item, and the packer and
  // staging carry it on only into words that are not valid.
  localparam int SLOT_WORD = 112;   // word and keep of the staging input slot
  localparam int SLOT_KEEP = 176;

  always @* begin
    if (original_u_encoder_sy_record_end) begin
      assert (original_u_encoder_sy_valid);
    end
    if (original_u_encoder_sy_valid) begin
      assert (original_u_encoder_sy_bits == mutant_u_encoder_sy_bits);
      assert (original_u_encoder_sy_count == mutant_u_encoder_sy_count);
    end
    if (original_u_packer_out_valid) begin
      assert (original_u_packer_out_word == mutant_u_packer_out_word);
      assert (original_u_packer_out_keep == mutant_u_packer_out_keep);
    end
    if (original_u_packer_queued_valid) begin
      assert (original_u_packer_queued_word == mutant_u_packer_queued_word);
      assert (original_u_packer_queued_keep == mutant_u_packer_queued_keep);
    end
    if (original_u_staging_slot_word) begin
      assert (original_u_staging_slot == mutant_u_staging_slot);
    end else begin
      assert (original_u_staging_slot[185:184] == mutant_u_staging_slot[185:184]);
      assert (original_u_staging_slot[SLOT_WORD - 1:0] == mutant_u_staging_slot[SLOT_WORD - 1:0]);
    end
  end
