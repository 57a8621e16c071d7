  // NEIGHBOURS
  // The match search passes the lookahead's flush bit on with its item, and
  // the lookahead proof shows it equal for every valid last item.
  always @* begin
    if (mt_valid && mt_last) begin
      assume (mt_flush == mutant_mt_flush);
    end
  end

  // FLUSH AND END CODE
  always @* begin
    if (original_u_encoder_parse_valid && original_u_encoder_parse_last) begin
      assert (original_u_encoder_parse_flush == mutant_u_encoder_parse_flush);
      assert (original_u_encoder_parse_end_code == mutant_u_encoder_parse_end_code);
    end
    if (original_u_encoder_sy_record_end) begin
      assert (original_u_encoder_sy_flush == mutant_u_encoder_sy_flush);
    end
  end

  // WORDS WITHOUT A VALID FLAG
  // A stale flush bit can change the symbol only in a cycle without an item,
  // and the packer and staging carry it on only into words that are not valid.
  localparam int SLOT_WORD = 112;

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
