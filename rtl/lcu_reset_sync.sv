// -----------------------------------------------------------------------------
// lcu_reset_sync.sv    Reset input synchronizer
// -----------------------------------------------------------------------------

module lcu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_sync;

  lcu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
