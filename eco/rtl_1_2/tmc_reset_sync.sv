// Reset synchronizer: asserts at once, releases after two clock edges.
module tmc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;
  logic       functional;

  // These are the only asynchronous-clear flops of the design (DFFASRHQNx1).
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // Scan controls the reset straight from the pin. The bypass is built from
  // instantiated cells because synthesis made the mux with a consensus term
  // that lets the raw pin reach every reset user while test_mode is low.
  INVx1_ASAP7_75t_L u_mode_inv (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(functional),
    .B2(stage[1]),
    .Y(rst_n_out)
  );

endmodule
