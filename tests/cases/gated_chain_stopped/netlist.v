// -----------------------------------------------------------------------------
// netlist.v    Eight short chains, chain 5 behind a stopped clock gate
// -----------------------------------------------------------------------------

module lcu_top (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    scan_en,
    req0_valid,
    req1_valid,
    req2_valid,
    req3_valid,
    gnt0_ready,
    gnt1_ready,
    gnt2_ready,
    gnt3_ready,
    ring_in_valid,
    ring_out_ready,
    req0_ready,
    req1_ready,
    req2_ready,
    req3_ready,
    gnt0_valid,
    gnt1_valid,
    gnt2_valid,
    gnt3_valid,
    ring_in_ready,
    ring_out_valid,
    req0_data,
    req1_data,
    req2_data,
    req3_data,
    ring_in_data,
    scan_in,
    gnt0_data,
    gnt1_data,
    gnt2_data,
    gnt3_data,
    ring_out_data,
    scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_en;
 input req0_valid;
 input req1_valid;
 input req2_valid;
 input req3_valid;
 input gnt0_ready;
 input gnt1_ready;
 input gnt2_ready;
 input gnt3_ready;
 input ring_in_valid;
 input ring_out_ready;
 output req0_ready;
 output req1_ready;
 output req2_ready;
 output req3_ready;
 output gnt0_valid;
 output gnt1_valid;
 output gnt2_valid;
 output gnt3_valid;
 output ring_in_ready;
 output ring_out_valid;
 input [47:0] req0_data;
 input [47:0] req1_data;
 input [47:0] req2_data;
 input [47:0] req3_data;
 input [43:0] ring_in_data;
 input [7:0] scan_in;
 output [31:0] gnt0_data;
 output [31:0] gnt1_data;
 output [31:0] gnt2_data;
 output [31:0] gnt3_data;
 output [43:0] ring_out_data;
 output [7:0] scan_out;
 wire zero;
 wire clk_leaf;
 wire clk_gated;

 TIELOx1_ASAP7_75t_R tie_low (.L(zero));
 BUFx4_ASAP7_75t_R clk_buffer (.A(clk), .Y(clk_leaf));
 // The test enable of this gate is tied low, so chain 5 never shifts
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_leaf), .ENA(zero), .SE(zero), .GCLK(clk_gated));
 wire chain0_q0;
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 wire chain0_q1;
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q1), .Y(scan_out[0]));
 wire chain1_q0;
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 wire chain1_q1;
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 wire chain1_q2;
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
 wire chain1_inverted;
 INVx1_ASAP7_75t_R chain1_inverter (.A(chain1_q2), .Y(chain1_inverted));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_inverted), .Y(scan_out[1]));
 wire chain2_q0;
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 wire chain2_q1;
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
 wire chain2_q2;
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
 wire chain2_q3;
 SDFHx1_ASAP7_75t_R chain2_flop3 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain2_q2), .QN(chain2_q3));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_q3), .Y(scan_out[2]));
 wire chain3_q0;
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 wire chain3_q1;
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
 BUFx2_ASAP7_75t_R chain3_out (.A(chain3_q1), .Y(scan_out[3]));
 wire chain4_q0;
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
 wire chain4_q1;
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
 wire chain4_q2;
 SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
 BUFx2_ASAP7_75t_R chain4_out (.A(chain4_q2), .Y(scan_out[4]));
 wire chain5_q0;
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk_gated), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
 wire chain5_q1;
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk_gated), .D(zero), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
 wire chain5_q2;
 SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(clk_gated), .D(zero), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
 wire chain5_q3;
 SDFHx1_ASAP7_75t_R chain5_flop3 (.CLK(clk_gated), .D(zero), .SE(scan_en), .SI(chain5_q2), .QN(chain5_q3));
 BUFx2_ASAP7_75t_R chain5_out (.A(chain5_q3), .Y(scan_out[5]));
 wire chain6_q0;
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
 wire chain6_q1;
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk_leaf), .D(zero), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
 BUFx2_ASAP7_75t_R chain6_out (.A(chain6_q1), .Y(scan_out[6]));
 wire chain7_q0;
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
 wire chain7_q1;
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
 wire chain7_q2;
 SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
 BUFx2_ASAP7_75t_R chain7_out (.A(chain7_q2), .Y(scan_out[7]));
 TIELOx1_ASAP7_75t_R tie_req0_ready (.L(req0_ready));
 TIELOx1_ASAP7_75t_R tie_req1_ready (.L(req1_ready));
 TIELOx1_ASAP7_75t_R tie_req2_ready (.L(req2_ready));
 TIELOx1_ASAP7_75t_R tie_req3_ready (.L(req3_ready));
 TIELOx1_ASAP7_75t_R tie_ring_in_ready (.L(ring_in_ready));
 TIELOx1_ASAP7_75t_R tie_ring_out_valid (.L(ring_out_valid));
endmodule
