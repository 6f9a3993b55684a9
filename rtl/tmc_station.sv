// Lookups, window test, two nearest stubs and residual features of one muon station.
module tmc_station #(
  parameter int STATION = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // track bus, one slot held for 8 cycles from track_strobe
  input  logic         track_strobe,
  input  logic         track_valid,
  input  logic         track_bank,
  input  logic [11:0]  track_phi,
  input  logic [11:0]  track_eta,
  input  logic [3:0]   track_curv_bin,        // curv[13:10]

  // stub bank of the track's event, one select per stub slot
  output logic [7:0]   read_bank,
  input  logic [7:0]   bank_valid,
  input  logic [255:0] bank_words,

  // two nearest stubs, held in cycles 8 to 15 after track_strobe
  output logic [1:0]   near_valid,
  output logic [5:0]   near_slot,             // stub slot of k in [3k+2:3k]
  output logic [47:0]  near_feature,          // {f2, f1, f0} of k in [24k+23:24k]

  // load bus, lookup SRAMs 2 x STATION (A) and 2 x STATION + 1 (B)
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_sel,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,              // 2 cycles after cfg_valid
  output logic [31:0]  cfg_rdata              // zero unless cfg_done
);

  localparam int STUBS = 8;
  localparam int STAGES = 8;

  // STAGE STROBES
  // strobe[k] is high in cycle k after track_strobe, and the stage of that cycle loads its
  // registers at the end of it. Stage registers and the track bus hold for 8 cycles, so a
  // later stage reads an earlier stage's registers directly instead of copying them along.
  logic [STAGES-1:0] strobe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      strobe[STAGES-1:1] <= '0;
    else
      strobe[STAGES-1:1] <= strobe[STAGES-2:0];
  end

  assign strobe[0] = track_strobe;

  // TRACK STATE
  // The bank select is kept once per stub slot, because one copy would drive 264 multiplexers
  // ahead of the residual adders.
  logic             track_valid_s;
  logic [STUBS-1:0] bank_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid_s <= 1'b0;
      bank_select   <= '0;
    end else if (strobe[0]) begin
      track_valid_s <= track_valid;
      bank_select   <= {STUBS{track_bank}};
    end
  end

  assign read_bank = bank_select;

  // STAGE CLOCK GATES
  logic lookup_clk;
  logic expect_clk;
  logic residual_clk;
  logic window_clk;
  logic order_clk;
  logic select_clk;
  logic feature_clk;

  tmc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (strobe[1] & track_valid_s),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  tmc_clock_gate u_expect_gate (
    .clk         (clk),
    .enable      (strobe[2] & track_valid_s),
    .test_enable (scan_en),
    .gated_clk   (expect_clk)
  );

  tmc_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (strobe[3] & track_valid_s),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  tmc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (strobe[4]),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  tmc_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (strobe[5]),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  tmc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (strobe[6]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  tmc_clock_gate u_feature_gate (
    .clk         (clk),
    .enable      (strobe[7]),
    .test_enable (scan_en),
    .gated_clk   (feature_clk)
  );

  // STAGE 0: LOOKUP SRAMS
  // The bridge never loads a lookup while an event is in flight, so the load bus and the
  // track lookups never meet.
  logic        cfg_a;
  logic        cfg_b;
  logic        lookup_read;
  logic [7:0]  sram_addr;
  logic [31:0] lut_a_rdata;
  logic [31:0] lut_b_rdata;

  assign cfg_a       = cfg_valid & (cfg_sel == 5'(2 * STATION));
  assign cfg_b       = cfg_valid & (cfg_sel == 5'(2 * STATION + 1));
  assign lookup_read = strobe[0] & track_valid;
  assign sram_addr   = (cfg_a | cfg_b) ? cfg_addr : {track_curv_bin, track_eta[11:8]};

  tmc_sram_256x32 u_lut_a (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (lookup_read | cfg_a),
    .we    (cfg_a & cfg_write),
    .addr  (sram_addr),
    .wdata (cfg_wdata),
    .rdata (lut_a_rdata)
  );

  tmc_sram_256x32 u_lut_b (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (lookup_read | cfg_b),
    .we    (cfg_b & cfg_write),
    .addr  (sram_addr),
    .wdata (cfg_wdata),
    .rdata (lut_b_rdata)
  );

  always_comb begin
    if (rst_n)
      assert (!(lookup_read && (cfg_a || cfg_b)));
  end

  // LOAD BUS ANSWER
  logic read_a_pending;
  logic read_b_pending;
  logic done_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a_pending <= 1'b0;
      read_b_pending <= 1'b0;
      done_pending   <= 1'b0;
      cfg_done       <= 1'b0;
      cfg_rdata      <= '0;
    end else begin
      read_a_pending <= cfg_a & ~cfg_write;
      read_b_pending <= cfg_b & ~cfg_write;
      done_pending   <= cfg_a | cfg_b;
      cfg_done       <= done_pending;
      cfg_rdata      <= ({32{read_a_pending}} & lut_a_rdata) | ({32{read_b_pending}} & lut_b_rdata);
    end
  end

  // STAGE 1: LOOKUP WORDS
  logic [31:0] lut_a;
  logic [31:0] lut_b;
  logic [11:0] phi_exp;
  logic [7:0]  eta_exp;
  logic [7:0]  bend_exp;
  logic [3:0]  bend_shift;
  logic [7:0]  phi_half;
  logic [7:0]  eta_half;
  logic [7:0]  phi_recip;
  logic [7:0]  eta_recip;

  always_ff @(posedge lookup_clk) begin
    lut_a <= lut_a_rdata;
    lut_b <= lut_b_rdata;
  end

  assign phi_exp    = lut_a[31:20];
  assign eta_exp    = lut_a[19:12];
  assign bend_exp   = lut_a[11:4];
  assign bend_shift = lut_a[3:0];
  assign phi_half   = lut_b[31:24];
  assign eta_half   = lut_b[23:16];
  assign phi_recip  = lut_b[15:8];
  assign eta_recip  = lut_b[7:0];

  // STAGE 2: EXPECTED POSITION
  logic [11:0] ref_phi;                       // track phi + phi_exp, mod 4096
  logic [12:0] ref_eta;                       // track eta + eta_exp, exact
  logic [9:0]  phi_low;                       // -phi_half
  logic [9:0]  eta_low;                       // -eta_half

  always_ff @(posedge expect_clk) begin
    ref_phi <= track_phi + phi_exp;
    ref_eta <= 13'($signed(track_eta)) + 13'($signed(eta_exp));
    phi_low <= -{2'b00, phi_half};
    eta_low <= -{2'b00, eta_half};
  end

  // STAGE 3: RESIDUALS OF EVERY STUB
  logic [STUBS-1:0][11:0] phi_diff;           // stub phi - ref_phi, mod 4096
  logic [STUBS-1:0][13:0] eta_diff;           // stub eta - ref_eta, exact

  for (genvar j = 0; j < STUBS; j++) begin : g_residual
    logic [11:0] stub_phi;
    logic [11:0] stub_eta;

    assign stub_phi = bank_words[32*j+31:32*j+20];
    assign stub_eta = bank_words[32*j+19:32*j+8];

    always_ff @(posedge residual_clk) begin
      phi_diff[j] <= stub_phi - ref_phi;
      eta_diff[j] <= 14'($signed(stub_eta)) - 14'($signed(ref_eta));
    end
  end

  // STAGE 4: WINDOW TEST
  // In the window both residuals fit 9 bits, so the bounds are compared on the low bits
  // beside a check that the upper bits are only sign.
  logic [STUBS-1:0][8:0] dphi;
  logic [STUBS-1:0][8:0] deta;
  logic [STUBS-1:0]      in_window;
  logic [STUBS-1:0][7:0] phi_distance;        // |dphi|, meaningful in the window

  for (genvar j = 0; j < STUBS; j++) begin : g_window
    logic       phi_fits;
    logic       eta_fits;
    logic [9:0] phi_wide;
    logic [9:0] eta_wide;
    logic       phi_inside;
    logic       eta_inside;
    logic [7:0] magnitude;

    assign dphi[j]    = phi_diff[j][8:0];
    assign deta[j]    = eta_diff[j][8:0];
    assign phi_fits   = phi_diff[j][11:8] == {4{phi_diff[j][8]}};
    assign eta_fits   = eta_diff[j][13:8] == {6{eta_diff[j][8]}};
    assign phi_wide   = 10'($signed(dphi[j]));
    assign eta_wide   = 10'($signed(deta[j]));
    assign phi_inside = ($signed(phi_wide) <= $signed({2'b00, phi_half})) && ($signed(phi_wide) >= $signed(phi_low));
    assign eta_inside = ($signed(eta_wide) <= $signed({2'b00, eta_half})) && ($signed(eta_wide) >= $signed(eta_low));
    assign magnitude  = dphi[j][8] ? 8'd0 - dphi[j][7:0] : dphi[j][7:0];

    always_ff @(posedge window_clk) begin
      in_window[j]    <= track_valid_s & bank_valid[j] & phi_fits & eta_fits & phi_inside & eta_inside;
      phi_distance[j] <= magnitude;
    end
  end

  // STAGE 5: ORDER
  // ahead[i][j]: stub j is in the window and comes before stub i (smaller |dphi|, then the
  // lower slot). One comparison serves both directions of a pair of stubs.
  logic [STUBS-1:0][STUBS-1:0] ahead;

  for (genvar i = 0; i < STUBS; i++) begin : g_order_row
    assign ahead[i][i] = 1'b0;

    for (genvar j = i + 1; j < STUBS; j++) begin : g_order_col
      logic lower_first;

      assign lower_first = phi_distance[i] <= phi_distance[j];

      always_ff @(posedge order_clk) begin
        ahead[j][i] <= in_window[i] & lower_first;
        ahead[i][j] <= in_window[j] & ~lower_first;
      end
    end
  end

  // STAGE 6: TWO NEAREST
  function automatic logic [1:0] count_to_two(logic [STUBS-1:0] bits);
    logic [3:0] any_pair;
    logic [3:0] two_pair;
    logic [1:0] any_quad;
    logic [1:0] two_quad;
    for (int n = 0; n < 4; n++) begin
      any_pair[n] = bits[2*n] | bits[2*n+1];
      two_pair[n] = bits[2*n] & bits[2*n+1];
    end
    for (int n = 0; n < 2; n++) begin
      any_quad[n] = any_pair[2*n] | any_pair[2*n+1];
      two_quad[n] = two_pair[2*n] | two_pair[2*n+1] | (any_pair[2*n] & any_pair[2*n+1]);
    end
    return {two_quad[0] | two_quad[1] | (any_quad[0] & any_quad[1]), any_quad[0] | any_quad[1]};
  endfunction

  logic [1:0][STUBS-1:0] chosen;              // one-hot stub of k = 0 (nearest) and k = 1

  for (genvar i = 0; i < STUBS; i++) begin : g_rank
    logic [1:0] ahead_count;                  // {two or more, one or more}

    assign ahead_count  = count_to_two(ahead[i]);
    assign chosen[0][i] = in_window[i] & ~ahead_count[0];
    assign chosen[1][i] = in_window[i] & ahead_count[0] & ~ahead_count[1];
  end

  logic [1:0][2:0] chosen_slot;
  logic [1:0][8:0] chosen_dphi;
  logic [1:0][8:0] chosen_deta;
  logic [1:0][7:0] chosen_bend;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      chosen_slot[k] = '0;
      chosen_dphi[k] = '0;
      chosen_deta[k] = '0;
      chosen_bend[k] = '0;
      for (int j = 0; j < STUBS; j++) begin
        chosen_slot[k] = chosen_slot[k] | ({3{chosen[k][j]}} & 3'(j));
        chosen_dphi[k] = chosen_dphi[k] | ({9{chosen[k][j]}} & dphi[j]);
        chosen_deta[k] = chosen_deta[k] | ({9{chosen[k][j]}} & deta[j]);
        chosen_bend[k] = chosen_bend[k] | ({8{chosen[k][j]}} & bank_words[32*j+7 -: 8]);
      end
    end
  end

  logic [1:0]      select_valid;
  logic [1:0][2:0] select_slot;
  logic [1:0][8:0] select_dphi;
  logic [1:0][8:0] select_deta;
  logic [1:0][7:0] select_bend;

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= '0;
    else if (strobe[6])
      select_valid <= {|chosen[1], |chosen[0]};
  end

  always_ff @(posedge select_clk) begin
    select_slot <= chosen_slot;
    select_dphi <= chosen_dphi;
    select_deta <= chosen_deta;
    select_bend <= chosen_bend;
  end

  // STAGE 7: FEATURES
  function automatic logic [7:0] saturate(logic [8:0] value);
    if (value[8] != value[7])
      return value[8] ? 8'h80 : 8'h7F;
    return value[7:0];
  endfunction

  // (residual * recip) >>> 8, which fits 9 bits because |residual| <= 255
  function automatic logic [8:0] scale(logic [8:0] residual, logic [7:0] recip);
    return 9'((18'($signed(residual)) * 18'($signed({1'b0, recip}))) >>> 8);
  endfunction

  logic [1:0][23:0] feature;

  for (genvar k = 0; k < 2; k++) begin : g_feature
    logic [8:0] bend_residual;                // bend - bend_exp
    logic [8:0] bend_shifted;

    assign bend_residual = 9'($signed(select_bend[k])) - 9'($signed(bend_exp));
    assign bend_shifted  = 9'($signed(bend_residual) >>> bend_shift);
    assign feature[k]    = {saturate(bend_shifted), saturate(scale(select_deta[k], eta_recip)),
                            saturate(scale(select_dphi[k], phi_recip))};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      near_valid <= '0;
    else if (strobe[7])
      near_valid <= select_valid;
  end

  always_ff @(posedge feature_clk) begin
    near_slot    <= select_slot;
    near_feature <= feature;
  end

endmodule
