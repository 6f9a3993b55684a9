module winner_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        score_slot,
  input  logic        score_first,
  input  logic        score_valid,
  input  logic [18:0] score_tag,
  input  logic [18:0] score
);

  // Functional mode: scan_en is held low, as in mode func.
  logic scan_en;

  assign scan_en = 1'b0;

  // SCORE STREAM
  // From the first core reset on, an event reaches the winner as one run of consecutive slots.
  // Its first slot alone carries score_first, every slot carries the event parity in tag bit
  // 18, and at least six empty cycles separate two runs. A core reset empties the pipeline in
  // front of the winner, so no slot comes in the cycle after an edge that saw the reset. The
  // proof of score_stream shows these rules at the output row.
  localparam int GAP = 6;

  logic       slot_q = 1'b0;
  logic       parity_q;
  logic [2:0] idle_count = 3'(GAP);
  logic       reset_q = 1'b0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    slot_q     <= score_slot;
    parity_q   <= score_tag[18];
    reset_q    <= !rst_n;
    idle_count <= score_slot ? 3'd0 : (idle_count == 3'(GAP) ? idle_count : idle_count + 3'd1);
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      assume (score_first == (score_slot && !slot_q));
      if (score_slot && slot_q)
        assume (score_tag[18] == parity_q);
      if (score_slot && !slot_q)
        assume (idle_count == 3'(GAP));
      if (reset_q)
        assume (!score_slot);
    end
  end

  // WINNER
  logic        result_valid;
  logic        result_bank;
  logic [17:0] result_survive;
  logic [71:0] result_mask;

  tmc_winner u_winner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .score_slot     (score_slot),
    .score_first    (score_first),
    .score_valid    (score_valid),
    .score_tag      (score_tag),
    .score          (score),
    .result_valid   (result_valid),
    .result_bank    (result_bank),
    .result_survive (result_survive),
    .result_mask    (result_mask)
  );

  // CLAIM
  // When one parity is resolved and cleared, the other parity owns no stub and no write to
  // it is under way. A clear of the other parity at that moment therefore changes no state.
  logic [63:0] other_bank;

  assign other_bank = u_winner.resolve_bank_q ? 64'h0000_0000_ffff_ffff : 64'hffff_ffff_0000_0000;

  always @(posedge clk) begin
    if (reset_seen && u_winner.resolve_q) begin
      assert ((u_winner.owned_q & other_bank) == '0);
      assert (!(u_winner.write && u_winner.update_entry_q[5] != u_winner.resolve_bank_q));
    end
  end

endmodule
