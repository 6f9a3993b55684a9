// Output row of the pair scoring network, giving the 19-bit signed pair score.
module tmc_output_layer #(
  parameter int HIDDEN = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                row_slot,
  input  logic                row_first,
  input  logic                row_valid,
  input  logic [18:0]         row_tag,
  input  logic [6:0]          row_waddr,
  input  logic [7*HIDDEN-1:0] hidden,
  input  logic [15:0]         out_bias,

  output logic                score_slot,
  output logic                score_first,
  output logic                score_valid,
  output logic [18:0]         score_tag,
  output logic [18:0]         score,

  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [4:0]          cfg_sel,
  input  logic [7:0]          cfg_addr,
  input  logic [63:0]         cfg_wdata,
  output logic                cfg_done,
  output logic [63:0]         cfg_rdata
);

  // Stages count on from the array's, so the row inputs are stage 7. The SRAM is read in
  // stage 7, cell j takes h[j] and v[j] in stage 9+j, and the score is out in stage 10+HIDDEN.
  localparam int FIRST_STAGE = 7;
  localparam int LAST_STAGE  = HIDDEN + 10;
  localparam int COLUMN      = 8;

  // PAIR CONTROL
  logic                            live_in;
  logic [LAST_STAGE-1:FIRST_STAGE] live;
  logic [LAST_STAGE:FIRST_STAGE+1] slot_q;
  logic [LAST_STAGE:FIRST_STAGE+1] first_q;
  logic [LAST_STAGE:FIRST_STAGE+1] valid_q;
  logic [LAST_STAGE:FIRST_STAGE+1] parity_q;

  assign live_in = row_slot & row_valid;
  assign live    = {slot_q[LAST_STAGE-1:FIRST_STAGE+1] & valid_q[LAST_STAGE-1:FIRST_STAGE+1], live_in};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q   <= '0;
      first_q  <= '0;
      valid_q  <= '0;
      parity_q <= '0;
    end else begin
      slot_q   <= {slot_q[LAST_STAGE-1:FIRST_STAGE+1], row_slot};
      first_q  <= {first_q[LAST_STAGE-1:FIRST_STAGE+1], row_first};
      valid_q  <= {valid_q[LAST_STAGE-1:FIRST_STAGE+1], row_valid};
      parity_q <= {parity_q[LAST_STAGE-1:FIRST_STAGE+1], row_tag[18]};
    end
  end

  // STAGE CLOCKS
  logic stage_clk [FIRST_STAGE+1:LAST_STAGE];

  for (genvar n = FIRST_STAGE + 1; n <= LAST_STAGE; n++) begin : g_stage_gate
    tmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (live[n-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // TAG LINE
  logic [17:0] tag_line [FIRST_STAGE:LAST_STAGE];

  assign tag_line[FIRST_STAGE] = row_tag[17:0];

  for (genvar n = FIRST_STAGE + 1; n <= LAST_STAGE; n++) begin : g_line
    logic [17:0] tag;

    always_ff @(posedge stage_clk[n])
      tag <= tag_line[n-1];

    assign tag_line[n] = tag;
  end

  // LOAD BUS REQUEST
  logic        cfg_hit;
  logic        cfg_clk;
  logic        cfg_write_q;
  logic [6:0]  cfg_addr_q;
  logic [63:0] cfg_wdata_q;
  logic        cfg_active_q;
  logic        unused_cfg_addr;

  assign cfg_hit         = cfg_valid & (cfg_sel == 5'(16 + COLUMN));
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
    if (!rst_n)
      cfg_active_q <= 1'b0;
    else
      cfg_active_q <= cfg_hit;
  end

  // WEIGHT SRAM
  logic                sram_ce;
  logic                sram_we;
  logic [6:0]          sram_addr;
  logic [63:0]         rdata;
  logic [8*HIDDEN-1:0] weights_q;

  assign sram_ce   = live_in | cfg_active_q;
  assign sram_we   = cfg_active_q & cfg_write_q;
  assign sram_addr = cfg_active_q ? cfg_addr_q : row_waddr;

  tmc_sram_128x64 u_sram (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (cfg_wdata_q),
    .rdata (rdata)
  );

  always_ff @(posedge stage_clk[FIRST_STAGE+2])
    weights_q <= rdata[8*HIDDEN-1:0];

  // OUTPUT ROW
  // Cell j multiplies h[j] by v[j] in stage 10+j, so v[j] waits j stages after the read.
  logic signed [18:0] psum [HIDDEN];

  for (genvar j = 0; j < HIDDEN; j++) begin : g_cell
    logic [7:0]         skew_line [0:j];
    logic signed [18:0] sum_in;

    assign skew_line[0] = weights_q[8*j +: 8];

    for (genvar d = 1; d <= j; d++) begin : g_reg
      logic [7:0] q;

      always_ff @(posedge stage_clk[FIRST_STAGE+2+d])
        q <= skew_line[d-1];

      assign skew_line[d] = q;
    end

    if (j == 0) begin : g_first
      assign sum_in = {{3{out_bias[15]}}, out_bias};
    end else begin : g_next
      assign sum_in = psum[j-1];
    end

    tmc_mac_pe #(
      .SUM_WIDTH (19),
      .REQUANT   (1'b0)
    ) u_pe (
      .product_clk (stage_clk[FIRST_STAGE+3+j]),
      .sum_clk     (stage_clk[FIRST_STAGE+4+j]),
      .a           ({1'b0, hidden[7*j +: 7]}),
      .b           (skew_line[j]),
      .sum_in      (sum_in),
      .sum_out     (psum[j])
    );
  end

  // SCORE
  assign score_slot  = slot_q[LAST_STAGE];
  assign score_first = first_q[LAST_STAGE];
  assign score_valid = valid_q[LAST_STAGE];
  assign score_tag   = {parity_q[LAST_STAGE], tag_line[LAST_STAGE]};
  assign score       = psum[HIDDEN-1];

  // LOAD BUS RESPONSE
  logic        cfg_pending_q;
  logic        cfg_reading_q;
  logic        read_clk;
  logic [63:0] rdata_q;
  logic        rdata_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending_q <= 1'b0;
      cfg_reading_q <= 1'b0;
      cfg_done      <= 1'b0;
      rdata_valid_q <= 1'b0;
    end else begin
      cfg_pending_q <= cfg_active_q;
      cfg_reading_q <= cfg_active_q & ~cfg_write_q;
      cfg_done      <= cfg_pending_q;
      rdata_valid_q <= cfg_reading_q;
    end
  end

  tmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (cfg_reading_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    rdata_q <= rdata;

  assign cfg_rdata = rdata_q & {64{rdata_valid_q}};

endmodule
