// Sector correlator of one 60-degree slice, with its ports, core reset and units.
module tmc_top #(
  parameter int HIDDEN = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // tracks
  input  logic        trk_valid,
  input  logic        trk_sof,
  input  logic [45:0] trk_data,

  // stubs
  input  logic        stub0_valid,
  input  logic        stub0_sof,
  input  logic [31:0] stub0_data,
  input  logic        stub1_valid,
  input  logic        stub1_sof,
  input  logic [31:0] stub1_data,
  input  logic        stub2_valid,
  input  logic        stub2_sof,
  input  logic [31:0] stub2_data,
  input  logic        stub3_valid,
  input  logic        stub3_sof,
  input  logic [31:0] stub3_data,

  // candidates
  output logic        cand_valid,
  output logic        cand_sof,
  output logic [47:0] cand_data,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched in the netlist after placement, which connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int STATIONS = 4;

  assign scan_out = '0;

  // CORE RESET
  logic rst_n;

  tmc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // TRACK INGEST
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
  logic        trk_rd_en;
  logic        trk_rd_bank;
  logic [4:0]  trk_rd_slot;
  logic [45:0] trk_rd_data;

  tmc_track_ingest u_track_ingest (
    .clk          (core_clk),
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

  // EVENT CONTROL
  logic [3:0]  stub_sof_q;
  logic [3:0]  stub_stray;
  logic        run_core;
  logic        cfg_busy;
  logic        frame_done;
  logic        in_flight;
  logic [15:0] count_events;
  logic [15:0] count_overruns;
  logic [15:0] count_sof_errors;
  logic [15:0] count_stray;
  logic [3:0]  station_mask;

  tmc_event_ctrl u_event_ctrl (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .trk_sof_q        (trk_sof_q),
    .stub_sof_q       (stub_sof_q),
    .trk_stray        (trk_stray),
    .stub_stray       (stub_stray),
    .station_mask     (station_mask),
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

  // STATIONS
  logic [STATIONS-1:0]        stub_valid;
  logic [STATIONS-1:0]        stub_sof;
  logic [STATIONS-1:0][31:0]  stub_data;
  logic [2*STATIONS-1:0]      near_valid;
  logic [6*STATIONS-1:0]      near_slot;
  logic [48*STATIONS-1:0]     near_feature;
  logic                       cfg_valid;
  logic                       cfg_write;
  logic [4:0]                 cfg_sel;
  logic [7:0]                 cfg_addr;
  logic [63:0]                cfg_wdata;
  logic [STATIONS-1:0]        station_done;
  logic [STATIONS-1:0][31:0]  station_rdata;

  assign stub_valid = {stub3_valid, stub2_valid, stub1_valid, stub0_valid};
  assign stub_sof   = {stub3_sof, stub2_sof, stub1_sof, stub0_sof};
  assign stub_data  = {stub3_data, stub2_data, stub1_data, stub0_data};

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    logic [7:0]   read_bank;
    logic [7:0]   bank_valid;
    logic [255:0] bank_words;

    tmc_stub_ingest u_stub_ingest (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .stub_valid (stub_valid[s]),
      .stub_sof   (stub_sof[s]),
      .stub_data  (stub_data[s]),
      .station_off (station_mask[s]),
      .stub_sof_q (stub_sof_q[s]),
      .stub_stray (stub_stray[s]),
      .ev_accept  (ev_accept),
      .ev_overrun (ev_overrun),
      .ev_bank    (ev_bank),
      .read_bank  (read_bank),
      .bank_valid (bank_valid),
      .bank_words (bank_words)
    );

    tmc_station #(
      .STATION (s)
    ) u_station (
      .clk            (core_clk),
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
      .near_valid     (near_valid[2*s +: 2]),
      .near_slot      (near_slot[6*s +: 6]),
      .near_feature   (near_feature[48*s +: 48]),
      .cfg_valid      (cfg_valid),
      .cfg_write      (cfg_write),
      .cfg_sel        (cfg_sel),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata[31:0]),
      .cfg_done       (station_done[s]),
      .cfg_rdata      (station_rdata[s])
    );
  end

  // PAIR STREAM
  logic        pair_slot;
  logic        pair_first;
  logic        pair_valid;
  logic [47:0] pair_feature;
  logic [6:0]  pair_waddr;
  logic [18:0] pair_tag;

  tmc_pair_stream u_pair_stream (
    .clk             (core_clk),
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

  // HIDDEN LAYER
  logic                row_slot;
  logic                row_first;
  logic                row_valid;
  logic [18:0]         row_tag;
  logic [6:0]          row_waddr;
  logic [7*HIDDEN-1:0] hidden;
  logic [15:0]         out_bias;
  logic                array_done;
  logic [63:0]         array_rdata;

  tmc_mlp_array #(
    .HIDDEN (HIDDEN)
  ) u_mlp_array (
    .clk          (core_clk),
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

  // OUTPUT LAYER
  logic        score_slot;
  logic        score_first;
  logic        score_valid;
  logic [18:0] score_tag;
  logic [18:0] score;
  logic        output_done;
  logic [63:0] output_rdata;

  tmc_output_layer #(
    .HIDDEN (HIDDEN)
  ) u_output_layer (
    .clk         (core_clk),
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

  // WINNER REDUCTION
  logic        result_valid;
  logic        result_bank;
  logic [17:0] result_survive;
  logic [71:0] result_mask;

  tmc_winner u_winner (
    .clk            (core_clk),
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

  // CANDIDATE OUTPUT
  tmc_cand_out u_cand_out (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_bank    (result_bank),
    .result_survive (result_survive),
    .result_mask    (result_mask),
    .trk_rd_en      (trk_rd_en),
    .trk_rd_bank    (trk_rd_bank),
    .trk_rd_slot    (trk_rd_slot),
    .trk_rd_data    (trk_rd_data),
    .cand_valid     (cand_valid),
    .cand_sof       (cand_sof),
    .cand_data      (cand_data),
    .frame_done     (frame_done)
  );

  // LOAD BUS ANSWERS
  logic        cfg_done;
  logic [63:0] cfg_rdata;

  always_comb begin
    cfg_done  = array_done | output_done;
    cfg_rdata = array_rdata | output_rdata;
    for (int s = 0; s < STATIONS; s++) begin
      cfg_done  = cfg_done | station_done[s];
      cfg_rdata = cfg_rdata | {32'd0, station_rdata[s]};
    end
  end

  // AHB-LITE SLAVE AND BRIDGE
  logic        hclk_rst_n;
  logic        ctrl_run;
  logic        access_load;
  logic        access_start;
  logic        access_abort;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_idle;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  tmc_ahb_slave #(
    .HIDDEN (HIDDEN)
  ) u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .hclk_rst_n    (hclk_rst_n),
    .ctrl_run      (ctrl_run),
    .access_load   (access_load),
    .access_start  (access_start),
    .access_abort  (access_abort),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_idle   (access_idle),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata)
  );

  tmc_cfg_bridge u_cfg_bridge (
    .scan_en          (scan_en),
    .hclk             (hclk),
    .hclk_rst_n       (hclk_rst_n),
    .ctrl_run         (ctrl_run),
    .access_load      (access_load),
    .access_start     (access_start),
    .access_abort     (access_abort),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_idle      (access_idle),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata),
    .clk              (core_clk),
    .rst_n            (rst_n),
    .run_core         (run_core),
    .cfg_busy         (cfg_busy),
    .in_flight        (in_flight),
    .count_events     (count_events),
    .count_overruns   (count_overruns),
    .count_sof_errors (count_sof_errors),
    .count_stray      (count_stray),
    .station_mask     (station_mask),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_sel          (cfg_sel),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata)
  );

endmodule
