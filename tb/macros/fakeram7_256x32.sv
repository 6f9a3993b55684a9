// Simulation model of the 256x32 single-port SRAM macro.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // WRITE
  // An unknown address on a write spoils every word, as in the kit's view.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      if ($isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
      end else begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // READ
  // Data is defined only after an enabled cycle, and a write returns the old word.
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
