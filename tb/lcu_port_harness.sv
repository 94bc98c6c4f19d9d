// -----------------------------------------------------------------------------
// lcu_port_harness.sv    Request and grant ports, ring ports idle
// -----------------------------------------------------------------------------

module lcu_port_harness
  import lcu_pkg::*;
(
  output logic        clk,
  output logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [3:0]  req_valid,
  input  logic [47:0] req_data [PORTS],
  output logic [3:0]  req_ready,
  output logic [3:0]  gnt_valid,
  output logic [31:0] gnt_data [PORTS],
  input  logic [3:0]  gnt_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [43:0] ring_out_data;

  lcu_ring_harness u_harness (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .gnt_valid      (gnt_valid),
    .gnt_data       (gnt_data),
    .gnt_ready      (gnt_ready),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (1'b1)
  );

endmodule
