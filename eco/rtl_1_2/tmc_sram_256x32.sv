// Station lookup SRAM, one 256x32 single-port macro.
module tmc_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata                 // valid in the cycle after ce
);

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we & rst_n),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & rst_n)
  );

endmodule
