// Multiply-accumulate cell of the scoring network, with optional ReLU and requantization.
module tmc_mac_pe #(
  parameter int SUM_WIDTH = 18,
  parameter bit REQUANT   = 1'b0,
  localparam int OUT_WIDTH = REQUANT ? 7 : SUM_WIDTH
) (
  input  logic                        product_clk,
  input  logic                        sum_clk,
  input  logic signed [7:0]           a,
  input  logic signed [7:0]           b,
  input  logic signed [SUM_WIDTH-1:0] sum_in,
  output logic [OUT_WIDTH-1:0]        sum_out
);

  logic signed [15:0]          product;
  logic signed [SUM_WIDTH-1:0] sum;

  // MULTIPLY
  always_ff @(posedge product_clk)
    product <= a * b;

  // ACCUMULATE
  assign sum = sum_in + {{(SUM_WIDTH-16){product[15]}}, product};

  if (REQUANT) begin : g_requant
    logic saturate;

    // Zero for a sum at or below zero, else sum >>> 7 clamped to 127.
    assign saturate = |sum[SUM_WIDTH-2:14];

    always_ff @(posedge sum_clk) begin
      if (sum[SUM_WIDTH-1])
        sum_out <= '0;
      else if (saturate)
        sum_out <= 7'd127;
      else
        sum_out <= sum[13:7];
    end
  end else begin : g_plain
    always_ff @(posedge sum_clk)
      sum_out <= sum;
  end

endmodule
