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

  // Enables are blocked while the core is in reset, so a reset never reads or writes the macro.
  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we & rst_n),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & rst_n)
  );

endmodule
