// Reset synchronizer giving an active-low synchronous reset for one clock domain.
module l1d_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  l1d_sync #(
    .WIDTH  (1),
    .STAGES (STAGES)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Scan controls reset directly, so the chain is bypassed in test mode.
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
