module score_stream (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         trk_valid,
  input  logic         trk_sof,
  input  logic [45:0]  trk_data,

  // the rest of the core, left free
  input  logic [3:0]   stub_sof_q,
  input  logic [3:0]   stub_stray,
  input  logic         run_core,
  input  logic         cfg_busy,
  input  logic         frame_done,
  input  logic         trk_rd_en,
  input  logic         trk_rd_bank,
  input  logic [4:0]   trk_rd_slot,
  input  logic [7:0]   near_valid,
  input  logic [23:0]  near_slot,
  input  logic [191:0] near_feature,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_sel,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_wdata
);

  // Functional mode: scan_en is held low, as in mode func.
  logic scan_en;

  assign scan_en = 1'b0;

  // FRONT
  logic        trk_sof_q;
  logic        trk_stray;
  logic        ev_accept;
  logic        ev_overrun;
  logic        ev_bank;
  logic        track_strobe;
  logic        track_valid;
  logic [4:0]  track_slot;
  logic        track_bank;
  logic [45:6] track_word;
  logic [45:0] trk_rd_data;
  logic        in_flight;
  logic [15:0] count_events;
  logic [15:0] count_overruns;
  logic [15:0] count_sof_errors;
  logic [15:0] count_stray;

  tmc_track_ingest u_track_ingest (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .trk_valid    (trk_valid),
    .trk_sof      (trk_sof),
    .trk_data     (trk_data),
    .trk_sof_q    (trk_sof_q),
    .trk_stray    (trk_stray),
    .ev_accept    (ev_accept),
    .ev_overrun   (ev_overrun),
    .ev_bank      (ev_bank),
    .track_strobe (track_strobe),
    .track_valid  (track_valid),
    .track_slot   (track_slot),
    .track_bank   (track_bank),
    .track_word   (track_word),
    .trk_rd_en    (trk_rd_en),
    .trk_rd_bank  (trk_rd_bank),
    .trk_rd_slot  (trk_rd_slot),
    .trk_rd_data  (trk_rd_data)
  );

  tmc_event_ctrl u_event_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .trk_sof_q        (trk_sof_q),
    .stub_sof_q       (stub_sof_q),
    .trk_stray        (trk_stray),
    .stub_stray       (stub_stray),
    .station_mask     (4'b0000),
    .run_core         (run_core),
    .cfg_busy         (cfg_busy),
    .frame_done       (frame_done),
    .in_flight        (in_flight),
    .ev_accept        (ev_accept),
    .ev_overrun       (ev_overrun),
    .ev_bank          (ev_bank),
    .count_events     (count_events),
    .count_overruns   (count_overruns),
    .count_sof_errors (count_sof_errors),
    .count_stray      (count_stray)
  );

  // PAIR STREAM, ARRAY AND OUTPUT ROW
  logic        pair_slot;
  logic        pair_first;
  logic        pair_valid;
  logic [47:0] pair_feature;
  logic [6:0]  pair_waddr;
  logic [18:0] pair_tag;

  tmc_pair_stream u_pair_stream (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .track_strobe    (track_strobe),
    .track_slot      (track_slot),
    .track_bank      (track_bank),
    .track_rank      (track_word[45:38]),
    .track_curv_high (track_word[13:6]),
    .track_eta_high  (track_word[37:30]),
    .near_valid      (near_valid),
    .near_slot       (near_slot),
    .near_feature    (near_feature),
    .pair_slot       (pair_slot),
    .pair_first      (pair_first),
    .pair_valid      (pair_valid),
    .pair_feature    (pair_feature),
    .pair_waddr      (pair_waddr),
    .pair_tag        (pair_tag)
  );

  logic        row_slot;
  logic        row_first;
  logic        row_valid;
  logic [18:0] row_tag;
  logic [6:0]  row_waddr;
  logic [41:0] hidden;
  logic [15:0] out_bias;
  logic        array_done;
  logic [63:0] array_rdata;

  tmc_mlp_array u_mlp_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_slot    (pair_slot),
    .pair_first   (pair_first),
    .pair_valid   (pair_valid),
    .pair_feature (pair_feature),
    .pair_waddr   (pair_waddr),
    .pair_tag     (pair_tag),
    .row_slot     (row_slot),
    .row_first    (row_first),
    .row_valid    (row_valid),
    .row_tag      (row_tag),
    .row_waddr    (row_waddr),
    .hidden       (hidden),
    .out_bias     (out_bias),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_sel      (cfg_sel),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (array_done),
    .cfg_rdata    (array_rdata)
  );

  logic        score_slot;
  logic        score_first;
  logic        score_valid;
  logic [18:0] score_tag;
  logic [18:0] score;
  logic        output_done;
  logic [63:0] output_rdata;

  tmc_output_layer u_output_layer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .row_slot    (row_slot),
    .row_first   (row_first),
    .row_valid   (row_valid),
    .row_tag     (row_tag),
    .row_waddr   (row_waddr),
    .hidden      (hidden),
    .out_bias    (out_bias),
    .score_slot  (score_slot),
    .score_first (score_first),
    .score_valid (score_valid),
    .score_tag   (score_tag),
    .score       (score),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (output_done),
    .cfg_rdata   (output_rdata)
  );

  // CLAIM
  // From the first core reset on, the winner's inputs keep the rules that the proof of the
  // winner banks assumes.
  localparam int GAP = 6;

  logic       reset_seen = 1'b0;
  logic       slot_q = 1'b0;
  logic       parity_q;
  logic [2:0] idle_count = 3'(GAP);
  logic       reset_q = 1'b0;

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
      assert (score_first == (score_slot && !slot_q));
      if (score_slot && slot_q)
        assert (score_tag[18] == parity_q);
      if (score_slot && !slot_q)
        assert (idle_count == 3'(GAP));
      if (reset_q)
        assert (!score_slot);
    end
  end

endmodule
