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

  fakeram_32x46 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we & rst_n),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & rst_n)
  );

endmodule
