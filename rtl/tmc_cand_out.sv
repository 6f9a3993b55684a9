// Candidate output: fetches the track fields of the surviving tracks and sends the 18-cycle output frame.
module tmc_cand_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic        result_bank,
  input  logic [17:0] result_survive,
  input  logic [71:0] result_mask,

  output logic        trk_rd_en,
  output logic        trk_rd_bank,
  output logic [4:0]  trk_rd_slot,
  input  logic [45:0] trk_rd_data,

  output logic        cand_valid,
  output logic        cand_sof,
  output logic [47:0] cand_data,
  output logic        frame_done
);

  localparam int TRACKS     = 18;
  localparam int FRAME_LAST = 17;

  // RESULT
  logic        result_clk;
  logic        bank_q;
  logic [71:0] mask_q;

  tmc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    bank_q <= result_bank;
    mask_q <= result_mask;
  end

  // FRAME ISSUE
  // Frame slot 0 is issued in the cycle of the result and slot f in the f-th cycle after it.
  // Each issue takes the lowest survivor still pending, so survivors leave packed in slot order.
  logic              issuing_q;
  logic [4:0]        count_q;
  logic [TRACKS-1:0] pending_q;
  logic              issue;
  logic [4:0]        frame_slot;
  logic [TRACKS-1:0] candidates;
  logic [TRACKS-1:0] lowest;
  logic              found;
  logic [4:0]        pick;

  assign issue      = result_valid | issuing_q;
  assign frame_slot = result_valid ? 5'd0 : count_q;
  assign candidates = result_valid ? result_survive : pending_q;
  assign lowest     = candidates & (~candidates + 1'b1);
  assign found      = |candidates;

  always_comb begin
    pick = '0;
    for (int t = 0; t < TRACKS; t++) begin
      if (lowest[t])
        pick = pick | 5'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing_q   <= 1'b0;
      count_q     <= '0;
      pending_q   <= '0;
      trk_rd_en   <= 1'b0;
      trk_rd_bank <= 1'b0;
      trk_rd_slot <= '0;
    end else begin
      issuing_q   <= issue && frame_slot != 5'(FRAME_LAST);
      pending_q   <= issue ? candidates & ~lowest : '0;
      trk_rd_en   <= issue & found;
      trk_rd_slot <= pick;
      if (issue) begin
        count_q     <= frame_slot + 1'b1;
        trk_rd_bank <= result_valid ? result_bank : bank_q;
      end
    end
  end

  // FRAME PIPELINE
  // The request registers are the first stage. Track data is back two cycles after the request,
  // is captured, and then forms the word.
  logic [4:2] valid_q;
  logic [4:1] sof_q;
  logic [4:1] last_q;
  logic [4:0] slot_q [2:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      sof_q   <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= {valid_q[3:2], trk_rd_en};
      sof_q   <= {sof_q[3:1], result_valid};
      last_q  <= {last_q[3:1], issue && frame_slot == 5'(FRAME_LAST)};
    end
  end

  always_ff @(posedge clk) begin
    slot_q[2] <= trk_rd_slot;
    slot_q[3] <= slot_q[2];
    slot_q[4] <= slot_q[3];
  end

  // TRACK CAPTURE
  logic        track_clk;
  logic [45:7] track_q;
  logic        unused_track;

  assign unused_track = ^trk_rd_data[6:0];

  tmc_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (valid_q[3]),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk)
    track_q <= trk_rd_data[45:7];

  // CANDIDATE WORD
  logic [3:0]   stations;
  logic [47:0]  word;
  logic [127:0] mask_padded;

  // Padded so that every 5-bit slot code selects a defined field
  assign mask_padded = {56'b0, mask_q};

  assign stations = mask_padded[4*slot_q[4] +: 4];

  assign word = {track_q[45:38],
                 track_q[25:14],
                 track_q[37:26],
                 stations,
                 slot_q[4],
                 track_q[13:7]};

  // OUTPUT PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_sof   <= 1'b0;
      cand_data  <= '0;
      frame_done <= 1'b0;
    end else begin
      cand_valid <= valid_q[4];
      cand_sof   <= sof_q[4];
      cand_data  <= valid_q[4] ? word : '0;
      frame_done <= last_q[4];
    end
  end

endmodule
