// -----------------------------------------------------------------------------
// lcu_sync.sv    Two-flop synchronizer
// -----------------------------------------------------------------------------

module lcu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages carry no reset so that they keep tracking the source while
  // this domain is in reset. Both stages settle well within the minimum
  // reset length.
  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
