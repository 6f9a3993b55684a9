// Track port, ping-pong track SRAMs and the read sequence that feeds the stations.
module tmc_track_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // track port
  input  logic        trk_valid,
  input  logic        trk_sof,
  input  logic [45:0] trk_data,

  // event control
  output logic        trk_sof_q,              // start at the port register
  output logic        trk_stray,              // valid word dropped in this cycle
  input  logic        ev_accept,
  input  logic        ev_overrun,
  input  logic        ev_bank,

  // track bus to the stations and the pair stream
  output logic        track_strobe,           // first cycle of a new slot on the bus
  output logic        track_valid,
  output logic [4:0]  track_slot,
  output logic        track_bank,
  output logic [45:6] track_word,             // zero when the slot is empty

  // candidate read port
  input  logic        trk_rd_en,
  input  logic        trk_rd_bank,
  input  logic [4:0]  trk_rd_slot,
  output logic [45:0] trk_rd_data             // second cycle after trk_rd_en
);

  localparam int TRACKS = 18;

  // Slots 0 and 1 are read in frame cycles 4 and 12, while the SRAM is still being written
  // (cycles 1 to 18), so they are kept in bypass registers instead.
  localparam int BYPASS = 2;

  // PORT REGISTERS
  logic        valid_q;
  logic [45:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      trk_sof_q <= 1'b0;
    end else begin
      valid_q   <= trk_valid;
      trk_sof_q <= trk_sof;
    end
  end

  always_ff @(posedge clk)
    data_q <= trk_data;

  // WRITE WINDOW
  logic       window_open;                    // slots 1 to 17 of the accepted event
  logic [4:0] window_slot;
  logic       take;
  logic [4:0] write_slot;

  assign take       = valid_q & (ev_accept | (window_open & ~ev_overrun));
  assign write_slot = ev_accept ? 5'd0 : window_slot;
  assign trk_stray  = valid_q & ~take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_slot <= '0;
    end else if (ev_accept) begin
      window_open <= 1'b1;
      window_slot <= 5'd1;
    end else if (window_open) begin
      window_open <= ~ev_overrun & (window_slot != 5'(TRACKS - 1));
      window_slot <= window_slot + 5'd1;
    end
  end

  // SLOT VALID BITS
  // An accepted start clears its bank, so slots after an overrun stay empty.
  logic [1:0][TRACKS-1:0] slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < TRACKS; t++) begin
          if (take && ev_bank == b[0] && write_slot == t[4:0])
            slot_valid[b][t] <= 1'b1;
          else if (ev_accept && ev_bank == b[0])
            slot_valid[b][t] <= 1'b0;
        end
      end
    end
  end

  // BYPASS REGISTERS
  logic [BYPASS-1:0][45:6] bypass_word;        // curv[5:0] is not needed by the stations

  for (genvar t = 0; t < BYPASS; t++) begin : g_bypass
    logic        bypass_clk;
    logic [45:6] word;

    tmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && write_slot == t),
      .test_enable (scan_en),
      .gated_clk   (bypass_clk)
    );

    always_ff @(posedge bypass_clk)
      word <= data_q[45:6];

    assign bypass_word[t] = word;
  end

  // READ SEQUENCE
  // One slot every 8 cycles from the accepted start: read in phase 2, bus loaded in phase 3.
  logic       seq_active;
  logic       seq_bank;
  logic [4:0] seq_slot;
  logic [2:0] seq_phase;
  logic       seq_valid;
  logic       seq_read;
  logic       seq_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_bank   <= 1'b0;
      seq_slot   <= '0;
      seq_phase  <= '0;
    end else if (ev_accept) begin
      seq_active <= 1'b1;
      seq_bank   <= ev_bank;
      seq_slot   <= '0;
      seq_phase  <= '0;
    end else if (seq_active) begin
      seq_phase <= seq_phase + 3'd1;
      if (seq_phase == 3'd7) begin
        seq_slot   <= seq_slot + 5'd1;
        seq_active <= seq_slot != 5'(TRACKS - 1);
      end
    end
  end

  // Padded to 32 entries so that the read is defined for every slot number.
  logic [31:0] seq_bank_valid;

  assign seq_bank_valid = 32'(slot_valid[seq_bank]);
  assign seq_valid      = seq_bank_valid[seq_slot];
  assign seq_read    = seq_active & (seq_phase == 3'd2) & seq_valid & (seq_slot >= 5'(BYPASS));
  assign seq_capture = seq_active & (seq_phase == 3'd3);

  // TRACK SRAMS
  // Writes, sequence reads and candidate reads of one bank never meet (fixed schedule).
  logic [1:0][45:0] bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write;
    logic       front_read;
    logic       cand_read;
    logic [4:0] addr;

    assign write      = take & (ev_bank == b);
    assign front_read = seq_read & (seq_bank == b);
    assign cand_read  = trk_rd_en & (trk_rd_bank == b);
    assign addr       = write ? write_slot : (front_read ? seq_slot : trk_rd_slot);

    tmc_sram_32x46 u_sram (
      .clk   (clk),
      .rst_n (rst_n),
      .ce    (write | front_read | cand_read),
      .we    (write),
      .addr  (addr),
      .wdata (data_q),
      .rdata (bank_rdata[b])
    );

    always_comb begin
      if (rst_n) begin
        assert (!(write && front_read));
        assert (!(cand_read && (write || front_read)));
      end
    end
  end

  // TRACK BUS
  logic [45:6] capture_word;
  logic        bus_clk;

  always_comb begin
    if (!seq_valid)
      capture_word = '0;
    else if (seq_slot < 5'(BYPASS))
      capture_word = bypass_word[seq_slot[0]];
    else
      capture_word = bank_rdata[seq_bank][45:6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_strobe <= 1'b0;
      track_valid  <= 1'b0;
    end else begin
      track_strobe <= seq_capture;
      if (seq_capture)
        track_valid <= seq_valid;
    end
  end

  tmc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (seq_capture),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    track_slot <= seq_slot;
    track_bank <= seq_bank;
    track_word <= capture_word;
  end

  // CANDIDATE READ DATA
  logic cand_pending;
  logic cand_bank;
  logic cand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_pending <= 1'b0;
      cand_bank    <= 1'b0;
    end else begin
      cand_pending <= trk_rd_en;
      cand_bank    <= trk_rd_bank;
    end
  end

  tmc_clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (cand_pending),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk)
    trk_rd_data <= bank_rdata[cand_bank];

endmodule
