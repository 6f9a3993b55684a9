// Serializes the eight pairs of each track slot into the array, one pair per cycle.
module tmc_pair_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // track bus
  input  logic         track_strobe,
  input  logic [4:0]   track_slot,
  input  logic         track_bank,
  input  logic [7:0]   track_rank,            // {quality, pt}
  input  logic [7:0]   track_curv_high,       // curv[13:6]
  input  logic [7:0]   track_eta_high,        // eta[11:4]

  // stations, pair 2s + k of the slot at index 2s + k
  input  logic [7:0]   near_valid,
  input  logic [23:0]  near_slot,
  input  logic [191:0] near_feature,          // {f2, f1, f0}

  // to the array
  output logic         pair_slot,
  output logic         pair_first,
  output logic         pair_valid,
  output logic [47:0]  pair_feature,
  output logic [6:0]   pair_waddr,
  output logic [18:0]  pair_tag
);

  // STROBE DELAY
  // The stations' results of a slot are held in cycles 8 to 15 after track_strobe.
  localparam int LATENCY = 8;

  logic [LATENCY-1:1] strobe_delay;

  always_ff @(posedge clk) begin
    if (!rst_n)
      strobe_delay <= '0;
    else
      strobe_delay <= {strobe_delay[LATENCY-2:1], track_strobe};
  end

  // TRACK CONTEXT
  // Two copies cover the cycles from the bus to the last pair of the slot.
  typedef struct packed {
    logic [4:0] slot;
    logic       bank;
    logic [7:0] rank;
    logic [7:0] curv_high;
    logic [7:0] eta_high;
  } context_t;

  context_t early_context;
  context_t late_context;
  logic     early_clk;
  logic     late_clk;

  tmc_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (strobe_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  tmc_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (strobe_delay[LATENCY-1]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge early_clk)
    early_context <= '{track_slot, track_bank, track_rank, track_curv_high, track_eta_high};

  always_ff @(posedge late_clk)
    late_context <= early_context;

  // SERIALIZER
  logic       serial_on;
  logic [2:0] serial_index;                   // 2s + k

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_on    <= 1'b0;
      serial_index <= '0;
    end else if (strobe_delay[LATENCY-1]) begin
      serial_on    <= 1'b1;
      serial_index <= '0;
    end else if (serial_on) begin
      serial_on    <= serial_index != 3'd7;
      serial_index <= serial_index + 3'd1;
    end
  end

  // PAIR REGISTERS
  // Empty slots carry zero features, so an idle array does not toggle.
  logic [1:0]  station;
  logic        valid;
  logic [7:0]  station_feature;
  logic [23:0] residual_feature;
  logic [2:0]  stub_slot;

  assign station          = serial_index[2:1];
  assign valid            = serial_on & near_valid[serial_index];
  assign station_feature  = {1'b0, station, 5'b00000};
  assign residual_feature = near_feature[24*serial_index +: 24];
  assign stub_slot        = near_slot[3*serial_index +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_slot    <= 1'b0;
      pair_first   <= 1'b0;
      pair_valid   <= 1'b0;
      pair_feature <= '0;
      pair_waddr   <= '0;
      pair_tag     <= '0;
    end else begin
      pair_slot    <= serial_on;
      pair_first   <= serial_on & (serial_index == 3'd0) & (late_context.slot == 5'd0);
      pair_valid   <= valid;
      pair_feature <= valid ? {late_context.eta_high, late_context.curv_high, station_feature, residual_feature} : '0;
      pair_waddr   <= serial_on ? {station, late_context.eta_high[7:3]} : '0;
      pair_tag     <= serial_on ? {late_context.bank, late_context.slot, station, valid ? stub_slot : 3'd0,
                                   late_context.rank} : '0;
    end
  end

endmodule
