// Track buffer SRAM, one 32x46 single-port macro.
module tmc_sram_32x46 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata                 // valid in the cycle after ce
);

  // The core reset falls at any point of the clock period, so the enables are
  // blocked by a flop of it: they change only at clock edges, the macro is
  // neither read nor written from the edge after the reset reaches this flop
  // until the edge after the core leaves reset, and an access at the edge at
  // which the reset arrives is done whole from the state before it.
  logic enable_q;

  always_ff @(posedge clk)
    enable_q <= rst_n;

  fakeram_32x46 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we & enable_q),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & enable_q)
  );

endmodule
