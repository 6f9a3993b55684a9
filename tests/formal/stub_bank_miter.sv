module stub_bank_miter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trk_valid,
  input  logic        trk_sof,
  input  logic [45:0] trk_data,
  input  logic        stub_valid,
  input  logic        stub_sof,
  input  logic [31:0] stub_data,

  // the rest of the core, left free
  input  logic [2:0]  other_sof_q,
  input  logic [2:0]  other_stray,
  input  logic        run_core,
  input  logic        cfg_busy,
  input  logic        frame_done,
  input  logic        trk_rd_en,
  input  logic        trk_rd_bank,
  input  logic [4:0]  trk_rd_slot,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [4:0]  cfg_sel,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata
);

  // Functional mode: scan_en is held low, as in mode func.
  logic scan_en;

  assign scan_en = 1'b0;

  // TRACK SIDE AND EVENT CONTROL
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
  logic        stub_sof_q;
  logic        stub_stray;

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
    .stub_sof_q       ({other_sof_q, stub_sof_q}),
    .trk_stray        (trk_stray),
    .stub_stray       ({other_stray, stub_stray}),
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

  // STUB INGEST, AS DESIGNED AND MUTATED
  logic [7:0]   read_bank;
  logic [7:0]   bank_valid;
  logic [255:0] bank_words;
  logic         mutant_sof_q;
  logic         mutant_stray;
  logic [7:0]   mutant_valid;
  logic [255:0] mutant_words;

  tmc_stub_ingest u_stub_ingest (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .stub_valid (stub_valid),
    .stub_sof   (stub_sof),
    .stub_data  (stub_data),
    .station_off (1'b0),
    .stub_sof_q (stub_sof_q),
    .stub_stray (stub_stray),
    .ev_accept  (ev_accept),
    .ev_overrun (ev_overrun),
    .ev_bank    (ev_bank),
    .read_bank  (read_bank),
    .bank_valid (bank_valid),
    .bank_words (bank_words)
  );

  tmc_stub_ingest_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .stub_valid (stub_valid),
    .stub_sof   (stub_sof),
    .stub_data  (stub_data),
    .station_off (1'b0),
    .stub_sof_q (mutant_sof_q),
    .stub_stray (mutant_stray),
    .ev_accept  (ev_accept),
    .ev_overrun (ev_overrun),
    .ev_bank    (ev_bank),
    .read_bank  (read_bank),
    .bank_valid (mutant_valid),
    .bank_words (mutant_words)
  );

  // STATION
  logic [1:0]  near_valid;
  logic [5:0]  near_slot;
  logic [47:0] near_feature;
  logic        cfg_done;
  logic [31:0] cfg_rdata;

  tmc_station #(
    .STATION (0)
  ) u_station (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .track_strobe   (track_strobe),
    .track_valid    (track_valid),
    .track_bank     (track_bank),
    .track_phi      (track_word[25:14]),
    .track_eta      (track_word[37:26]),
    .track_curv_bin (track_word[13:10]),
    .read_bank      (read_bank),
    .bank_valid     (bank_valid),
    .bank_words     (bank_words),
    .near_valid     (near_valid),
    .near_slot      (near_slot),
    .near_feature   (near_feature),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_sel        (cfg_sel),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata)
  );

  // CLAIM
  // The station reads the valid bits only at the edges that load its window stage
  // (strobe[4]). From the first core reset on, both copies must agree there.
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (mutant_sof_q == stub_sof_q);
      assert (mutant_stray == stub_stray);
      if (u_station.strobe[4])
        assert (mutant_valid == bank_valid);
    end
  end

endmodule
