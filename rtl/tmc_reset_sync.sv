// Reset synchronizer: releases two clock edges after the pin rises.
// With SYNC_ASSERT = 0 it asserts at once, for logic that the reset clears as a
// whole at the next edge. With SYNC_ASSERT = 1 its assertion is synchronized as
// well, for logic that must see the reset only at clock edges.
module tmc_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic caught_n                     // the stages' output: falls at once, released with rst_n_out
);

  logic [1:0] stage;
  logic       stage_d;                     // second stage's input
  logic       released;
  logic       functional;

  // The stages are cleared by the pin, so a reset of any length is caught.
  // They and the two flops below are the design's only asynchronous-clear flops (DFFASRHQNx1).
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 2'b00;
    else
      stage <= {stage_d, 1'b1};
  end

  if (SYNC_ASSERT) begin : g_sync_assert
    // seen[1] is set two edges after the stages fall, through seen[0], which
    // alone may take their fall inside its setup window. The second stage's
    // release waits until seen[1] is set, so the reset is shown for at least one
    // edge, and it clears both at once: the release acts at the second edge
    // after the pin rises, as with SYNC_ASSERT = 0, or one edge after seen[1]
    // is set if that is later. seen's clear is released only as the stages
    // fall, while seen[0] is still 0, so seen[1] never takes a new value then.
    logic [1:0] seen;

    always_ff @(posedge clk or posedge stage[1]) begin
      if (stage[1])
        seen <= 2'b00;
      else
        seen <= {seen[0], 1'b1};
    end

    assign stage_d = stage[0] & (seen[1] | stage[1]);
    assign released = !seen[1];
  end else begin : g_async_assert
    assign stage_d = stage[0];
    assign released = stage[1];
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
    .B2(released),
    .Y(rst_n_out)
  );

  if (SYNC_ASSERT) begin : g_caught
    AO22x1_ASAP7_75t_L u_caught_bypass (
      .A1(test_mode),
      .A2(rst_n_in),
      .B1(functional),
      .B2(stage[1]),
      .Y(caught_n)
    );
  end else begin : g_no_caught
    assign caught_n = rst_n_out;
  end

endmodule
