// -----------------------------------------------------------------------------
// scan_case.v : two stitched chains across a hierarchy
// -----------------------------------------------------------------------------
module scan_leaf (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n1;

 SDFHx1_ASAP7_75t_R \f[0]  (.CLK(clk),
    .QN(n1),
    .D(n1),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \f[1]  (.CLK(clk),
    .QN(scan_out[0]),
    .D(n1),
    .SE(scan_en),
    .SI(n1));
endmodule

module scan_case (clk,
    d,
    q,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 output q;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire enable;
 wire gclk;
 wire leaf_out;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 AND2x2_ASAP7_75t_R g0 (.A(d),
    .B(rst_n),
    .Y(enable));
 ICGx1_ASAP7_75t_L cg (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]),
    .Y(a0));
 SDFHx1_ASAP7_75t_R r0 (.CLK(clk),
    .QN(a1),
    .D(d),
    .SE(scan_en),
    .SI(a0));
 SDFHx2_ASAP7_75t_SL r1 (.CLK(gclk),
    .QN(a2),
    .D(a1),
    .SE(scan_en),
    .SI(a1));
 INVx1_ASAP7_75t_SL i0 (.A(a2),
    .Y(q));
 SDFHx1_ASAP7_75t_L r2 (.CLK(clk),
    .QN(scan_out[0]),
    .D(q),
    .SE(scan_en),
    .SI(q));
 SDFHx1_ASAP7_75t_R r3 (.CLK(gclk),
    .QN(b0),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R i1 (.A(b0),
    .Y(b2));
 scan_leaf leaf (.clk(clk),
    .scan_en(scan_en),
    .scan_in(b2),
    .scan_out(leaf_out));
 SDFHx1_ASAP7_75t_R r4 (.CLK(clk),
    .QN(b1),
    .D(leaf_out),
    .SE(scan_en),
    .SI(leaf_out));
 assign scan_out[1] = b1;
endmodule
