// -----------------------------------------------------------------------------
// lcu_ring_harness.sv    Clocks and full port map, walker count set
// -----------------------------------------------------------------------------

module lcu_ring_harness
  import lcu_pkg::*;
#(
  parameter int WALKERS = 2
) (
  output logic        clk,
  output logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [3:0]  req_valid,
  input  logic [47:0] req_data [PORTS],
  output logic [3:0]  req_ready,
  output logic [3:0]  gnt_valid,
  output logic [31:0] gnt_data [PORTS],
  input  logic [3:0]  gnt_ready,
  input  logic        ring_in_valid,
  input  logic [43:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [43:0] ring_out_data,
  input  logic        ring_out_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [7:0] scan_out;

  // Mutated designs are flat modules without WALKERS, so builds of them
  // define LCU_FLAT_TOP and take the design as it stands.
`ifdef LCU_FLAT_TOP
  lcu_top dut (
`else
  lcu_top #(.WALKERS(WALKERS)) dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_ready     (req_ready[3]),
    .gnt0_valid     (gnt_valid[0]),
    .gnt0_data      (gnt_data[0]),
    .gnt0_ready     (gnt_ready[0]),
    .gnt1_valid     (gnt_valid[1]),
    .gnt1_data      (gnt_data[1]),
    .gnt1_ready     (gnt_ready[1]),
    .gnt2_valid     (gnt_valid[2]),
    .gnt2_data      (gnt_data[2]),
    .gnt2_ready     (gnt_ready[2]),
    .gnt3_valid     (gnt_valid[3]),
    .gnt3_data      (gnt_data[3]),
    .gnt3_ready     (gnt_ready[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.301;
    forever #5.0 ring_clk = ~ring_clk;
  end

endmodule
