// Winner reduction: every stub goes to its best-scoring track, and tracks left with fewer than two stations are dropped.
module tmc_winner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        score_slot,
  input  logic        score_first,
  input  logic        score_valid,
  input  logic [18:0] score_tag,
  input  logic [18:0] score,

  output logic        result_valid,
  output logic        result_bank,
  output logic [17:0] result_survive,
  output logic [71:0] result_mask
);

  // The stub state is banked by event parity. Entry b*32 + 8*station + stub belongs to stub slot
  // "stub" of that station in the events of parity b.
  localparam int TRACKS  = 18;
  localparam int STATIONS = 4;
  localparam int ENTRIES = 64;

  // INCOMING SCORE
  logic       live_in;
  logic [5:0] entry_in;

  assign live_in  = score_slot & score_valid;
  assign entry_in = {score_tag[18], score_tag[12:8]};

  // STATE READ
  logic [ENTRIES-1:0] owned_q;
  logic [18:0]        entry_score [ENTRIES];
  logic [7:0]         entry_rank  [ENTRIES];
  logic [4:0]         entry_owner [ENTRIES];

  logic               update_clk;
  logic               update_live_q;
  logic [5:0]         update_entry_q;
  logic signed [18:0] update_score_q;
  logic [7:0]         update_rank_q;
  logic [4:0]         update_slot_q;
  logic               current_owned_q;
  logic signed [18:0] current_score_q;
  logic [7:0]         current_rank_q;

  tmc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (live_in),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_entry_q  <= entry_in;
    update_score_q  <= score;
    update_rank_q   <= score_tag[7:0];
    update_slot_q   <= score_tag[17:13];
    current_owned_q <= owned_q[entry_in];
    current_score_q <= entry_score[entry_in];
    current_rank_q  <= entry_rank[entry_in];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_live_q <= 1'b0;
    else
      update_live_q <= live_in;
  end

  // COMPARE
  // Pairs arrive in track-slot order, so the stored owner is always the earlier slot and keeps
  // the stub when score and rank are both equal.
  logic wins;
  logic write;

  assign wins = !current_owned_q
             || (update_score_q > current_score_q)
             || (update_score_q == current_score_q && update_rank_q > current_rank_q);
  assign write = update_live_q & wins;

  // STATE WRITE
  // Every stored pair (score, rank, owner) has its own clock gate, opened by a write to it.
  logic                resolve_q;
  logic                resolve_bank_q;
  logic [ENTRIES-1:0]  write_entry;
  logic [ENTRIES-1:0]  clear_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [18:0] score_q;
    logic [7:0]  rank_q;
    logic [4:0]  owner_q;

    assign write_entry[e] = write && (update_entry_q == 6'(e));
    assign clear_entry[e] = resolve_q && (resolve_bank_q == e[5]);

    tmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      score_q <= update_score_q;
      rank_q  <= update_rank_q;
      owner_q <= update_slot_q;
    end

    assign entry_score[e] = score_q;
    assign entry_rank[e]  = rank_q;
    assign entry_owner[e] = owner_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      owned_q <= '0;
    else
      owned_q <= (owned_q | write_entry) & ~clear_entry;
  end

  // EVENT END
  // The last slot is in the compare stage when the slot strobe has just fallen.
  logic slot_q;
  logic bank_q;
  logic open_q;
  logic last;

  assign last = open_q & slot_q & ~score_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q         <= 1'b0;
      bank_q         <= 1'b0;
      open_q         <= 1'b0;
      resolve_q      <= 1'b0;
      resolve_bank_q <= 1'b0;
    end else begin
      slot_q         <= score_slot;
      bank_q         <= score_tag[18];
      resolve_q      <= last;
      resolve_bank_q <= bank_q;
      if (score_slot && score_first)
        open_q <= 1'b1;
      else if (last)
        open_q <= 1'b0;
    end
  end

  // RESOLUTION
  // Ownership is final in the cycle after the last write. The bank is cleared in the same cycle.
  logic [TRACKS*STATIONS-1:0] mask;
  logic [TRACKS-1:0]          survive;

  always_comb begin
    mask = '0;
    for (int t = 0; t < TRACKS; t++) begin
      for (int s = 0; s < STATIONS; s++) begin
        for (int j = 0; j < 8; j++) begin
          if (owned_q[32*resolve_bank_q + 8*s + j] && entry_owner[32*resolve_bank_q + 8*s + j] == 5'(t))
            mask[4*t + s] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      logic [3:0] m;
      m = mask[4*t +: 4];
      survive[t] = (m[0] & m[1]) | (m[2] & m[3]) | ((m[0] | m[1]) & (m[2] | m[3]));
    end
  end

  // RESULT
  logic result_clk;

  tmc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (resolve_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_bank    <= resolve_bank_q;
    result_survive <= survive;
    result_mask    <= mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= resolve_q;
  end

endmodule
