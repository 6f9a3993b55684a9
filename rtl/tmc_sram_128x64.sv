// Single-port 128x64 SRAM wrapper around the fakeram7_128x64 macro.
module tmc_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The core reset falls at any point of the clock period, so the enables are
  // blocked by a flop of it: they change only at clock edges, the macro is
  // neither read nor written from the edge after the reset reaches this flop
  // until the edge after the core leaves reset, and an access at the edge at
  // which the reset arrives is done whole from the state before it.
  logic enable_q;

  always_ff @(posedge clk)
    enable_q <= rst_n;

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we & enable_q),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & enable_q)
  );

endmodule
