// Behavioural model of the fakeram7_128x64 single-port SRAM macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  // WRITE
  // A write with an unknown address corrupts the whole array, as the kit's models do.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      if ($isunknown(addr_in)) begin
        for (int i = 0; i < 128; i++)
          mem[i] <= 'x;
      end else begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // READ
  // Read data is defined only in the cycle after an enabled access, and a read of the word being
  // written returns its old contents.
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
