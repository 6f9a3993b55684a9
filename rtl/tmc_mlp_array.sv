// Hidden layer of the pair scoring network, a systolic grid fed by one weight SRAM per column.
module tmc_mlp_array #(
  parameter int HIDDEN = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                pair_slot,
  input  logic                pair_first,
  input  logic                pair_valid,
  input  logic [47:0]         pair_feature,
  input  logic [6:0]          pair_waddr,
  input  logic [18:0]         pair_tag,

  output logic                row_slot,
  output logic                row_first,
  output logic                row_valid,
  output logic [18:0]         row_tag,
  output logic [6:0]          row_waddr,
  output logic [7*HIDDEN-1:0] hidden,
  output logic [15:0]         out_bias,

  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [4:0]          cfg_sel,
  input  logic [7:0]          cfg_addr,
  input  logic [63:0]         cfg_wdata,
  output logic                cfg_done,
  output logic [63:0]         cfg_rdata
);

  // Stage n of a pair is the n-th cycle after it is at the pair inputs. Column j reads its SRAM
  // in stage j, cell (i, j) takes its operands in stage i+j+2, and h[j] is out in stage j+9.
  localparam int FEATURES   = 6;
  localparam int ROW_STAGE  = 7;
  localparam int BIAS_STAGE = 10;
  localparam int LAST_STAGE = HIDDEN + 8;

  // PAIR CONTROL
  logic                            live_in;
  logic [LAST_STAGE-1:ROW_STAGE+1] live_q;
  logic [LAST_STAGE-1:0]           live;
  logic [ROW_STAGE:1]              slot_q;
  logic [ROW_STAGE:1]              first_q;
  logic [ROW_STAGE:1]              valid_q;
  logic [ROW_STAGE:1]              parity_q;

  assign live_in = pair_slot & pair_valid;
  assign live    = {live_q, slot_q & valid_q, live_in};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q   <= '0;
      slot_q   <= '0;
      first_q  <= '0;
      valid_q  <= '0;
      parity_q <= '0;
    end else begin
      live_q   <= live[LAST_STAGE-2:ROW_STAGE];
      slot_q   <= {slot_q[ROW_STAGE-1:1], pair_slot};
      first_q  <= {first_q[ROW_STAGE-1:1], pair_first};
      valid_q  <= {valid_q[ROW_STAGE-1:1], pair_valid};
      parity_q <= {parity_q[ROW_STAGE-1:1], pair_tag[18]};
    end
  end

  // STAGE CLOCK
  // One gate clocks the registers of every stage, open in each cycle in which a valid pair moves
  // into some stage. A valid pair moves one stage per cycle, so it finds the registers of its
  // stage loaded from the stage before; the registers of a stage that no valid pair enters take
  // whatever the stage before holds, which is undefined for an empty slot (specification, Network).
  logic stage_gclk;
  logic stage_clk [1:LAST_STAGE];

  tmc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (|live),
    .test_enable (scan_en),
    .gated_clk   (stage_gclk)
  );

  for (genvar n = 1; n <= LAST_STAGE; n++) begin : g_stage_clk
    assign stage_clk[n] = stage_gclk;
  end

  // TAG AND ADDRESS LINES
  logic [17:0] tag_line  [0:ROW_STAGE];
  logic [6:0]  addr_line [0:ROW_STAGE];

  assign tag_line[0]  = pair_tag[17:0];
  assign addr_line[0] = pair_waddr;

  for (genvar n = 1; n <= ROW_STAGE; n++) begin : g_line
    logic [17:0] tag;
    logic [6:0]  addr;

    always_ff @(posedge stage_clk[n]) begin
      tag  <= tag_line[n-1];
      addr <= addr_line[n-1];
    end

    assign tag_line[n]  = tag;
    assign addr_line[n] = addr;
  end

  assign row_slot  = slot_q[ROW_STAGE];
  assign row_first = first_q[ROW_STAGE];
  assign row_valid = valid_q[ROW_STAGE];
  assign row_tag   = {parity_q[ROW_STAGE], tag_line[ROW_STAGE]};
  assign row_waddr = addr_line[ROW_STAGE];

  // LOAD BUS REQUEST
  logic              cfg_hit;
  logic              cfg_clk;
  logic              cfg_write_q;
  logic [6:0]        cfg_addr_q;
  logic [63:0]       cfg_wdata_q;
  logic              cfg_active_q;
  logic [HIDDEN-1:0] cfg_column_q;
  logic              unused_cfg_addr;

  assign cfg_hit         = cfg_valid & cfg_sel[4] & (cfg_sel[3:0] < 4'(HIDDEN));
  assign unused_cfg_addr = cfg_addr[7];

  tmc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_hit),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr[6:0];
    cfg_wdata_q <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_active_q <= 1'b0;
      cfg_column_q <= '0;
    end else begin
      cfg_active_q <= cfg_hit;
      for (int c = 0; c < HIDDEN; c++)
        cfg_column_q[c] <= cfg_hit && (cfg_sel[2:0] == 3'(c));
    end
  end

  // WEIGHT COLUMNS
  logic [63:0]        column_rdata [HIDDEN];
  logic signed [7:0]  weight       [FEATURES][HIDDEN];
  logic signed [17:0] bias_sum     [HIDDEN];

  for (genvar j = 0; j < HIDDEN; j++) begin : g_column
    logic        ce;
    logic        we;
    logic [6:0]  addr;
    logic [63:0] rdata;
    logic [47:0] weights_q;
    logic [11:0] bias_q;
    logic [11:0] bias_sum_q;

    assign ce   = live[j] | cfg_column_q[j];
    assign we   = cfg_column_q[j] & cfg_write_q;
    // The column's own load flop selects the load address, as it enables the write, so
    // that flops parted by a core reset at one edge never write load data to a pipeline address.
    assign addr = cfg_column_q[j] ? cfg_addr_q : addr_line[j];

    tmc_sram_128x64 u_sram (
      .clk   (clk),
      .rst_n (rst_n),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (cfg_wdata_q),
      .rdata (rdata)
    );

    assign column_rdata[j] = rdata;

    always_ff @(posedge stage_clk[j+2]) begin
      weights_q <= rdata[47:0];
      bias_q    <= rdata[59:48];
    end

    // Weight skew, row i waits i stages
    for (genvar i = 0; i < FEATURES; i++) begin : g_skew
      logic [7:0] skew_line [0:i];

      assign skew_line[0] = weights_q[8*i +: 8];

      for (genvar d = 1; d <= i; d++) begin : g_reg
        logic [7:0] q;

        always_ff @(posedge stage_clk[j+2+d])
          q <= skew_line[d-1];

        assign skew_line[d] = q;
      end

      assign weight[i][j] = skew_line[i];
    end

    // Hidden bias, added as bias * 16 at the top of the column
    always_ff @(posedge stage_clk[j+3])
      bias_sum_q <= bias_q;

    assign bias_sum[j] = {{2{bias_sum_q[11]}}, bias_sum_q, 4'b0000};

    // Output bias slice, carried to the output row
    if (j < 4) begin : g_out_bias
      logic [3:0] slice_q;
      logic [3:0] slice_line [j+2:BIAS_STAGE];

      always_ff @(posedge stage_clk[j+2])
        slice_q <= rdata[63:60];

      assign slice_line[j+2] = slice_q;

      for (genvar n = j + 3; n <= BIAS_STAGE; n++) begin : g_reg
        logic [3:0] q;

        always_ff @(posedge stage_clk[n])
          q <= slice_line[n-1];

        assign slice_line[n] = q;
      end

      assign out_bias[4*j +: 4] = slice_line[BIAS_STAGE];
    end
  end

  // FEATURE LINES
  // Row i enters column 0 in stage i+2 and moves one column east per stage.
  logic signed [7:0] feature [FEATURES][HIDDEN];

  for (genvar i = 0; i < FEATURES; i++) begin : g_feature
    localparam int LENGTH = i + HIDDEN + 1;

    logic [7:0] line [0:LENGTH];

    assign line[0] = pair_feature[8*i +: 8];

    for (genvar n = 1; n <= LENGTH; n++) begin : g_reg
      logic [7:0] q;

      always_ff @(posedge stage_clk[n])
        q <= line[n-1];

      assign line[n] = q;
    end

    for (genvar j = 0; j < HIDDEN; j++) begin : g_tap
      assign feature[i][j] = line[i+2+j];
    end
  end

  // MULTIPLY-ACCUMULATE GRID
  logic signed [17:0] psum [FEATURES-1][HIDDEN];

  for (genvar j = 0; j < HIDDEN; j++) begin : g_grid_column
    for (genvar i = 0; i < FEATURES; i++) begin : g_cell
      logic signed [17:0] sum_in;

      if (i == 0) begin : g_top
        assign sum_in = bias_sum[j];
      end else begin : g_below
        assign sum_in = psum[i-1][j];
      end

      if (i < FEATURES - 1) begin : g_inner
        tmc_mac_pe #(
          .SUM_WIDTH (18),
          .REQUANT   (1'b0)
        ) u_pe (
          .product_clk (stage_clk[i+j+3]),
          .sum_clk     (stage_clk[i+j+4]),
          .a           (feature[i][j]),
          .b           (weight[i][j]),
          .sum_in      (sum_in),
          .sum_out     (psum[i][j])
        );
      end else begin : g_bottom
        tmc_mac_pe #(
          .SUM_WIDTH (18),
          .REQUANT   (1'b1)
        ) u_pe (
          .product_clk (stage_clk[i+j+3]),
          .sum_clk     (stage_clk[i+j+4]),
          .a           (feature[i][j]),
          .b           (weight[i][j]),
          .sum_in      (sum_in),
          .sum_out     (hidden[7*j +: 7])
        );
      end
    end
  end

  // LOAD BUS RESPONSE
  // SRAM cycle one stage after the request, read data one stage later, done the stage after.
  logic              cfg_pending_q;
  logic              cfg_reading_q;
  logic [HIDDEN-1:0] cfg_read_column_q;
  logic              read_clk;
  logic [63:0]       read_data;
  logic [63:0]       rdata_q;
  logic              rdata_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending_q     <= 1'b0;
      cfg_reading_q     <= 1'b0;
      cfg_read_column_q <= '0;
      cfg_done          <= 1'b0;
      rdata_valid_q     <= 1'b0;
    end else begin
      cfg_pending_q     <= cfg_active_q;
      cfg_reading_q     <= cfg_active_q & ~cfg_write_q;
      cfg_read_column_q <= cfg_column_q;
      cfg_done          <= cfg_pending_q;
      rdata_valid_q     <= cfg_reading_q;
    end
  end

  always_comb begin
    read_data = '0;
    for (int c = 0; c < HIDDEN; c++) begin
      if (cfg_read_column_q[c])
        read_data = read_data | column_rdata[c];
    end
  end

  tmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (cfg_reading_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    rdata_q <= read_data;

  assign cfg_rdata = rdata_q & {64{rdata_valid_q}};

endmodule
