// -----------------------------------------------------------------------------
// reset_bypass_case.v : two reset synchronizers with test-mode bypass
// -----------------------------------------------------------------------------
module bypass_leaf (clk,
    reset,
    d,
    scan_en,
    scan_in,
    q);
 input clk;
 input reset;
 input d;
 input scan_en;
 input scan_in;
 output q;

 wire clear_d;
 wire set_d;
 wire low_n;
 wire high_n;

 NOR2x1_ASAP7_75t_R g0 (.A(reset),
    .B(d),
    .Y(clear_d));
 OR2x2_ASAP7_75t_R g1 (.A(reset),
    .B(d),
    .Y(set_d));
 SDFHx1_ASAP7_75t_R \low$_DFF_P_  (.CLK(clk),
    .QN(low_n),
    .D(clear_d),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \high$_DFF_P_  (.CLK(clk),
    .QN(high_n),
    .D(set_d),
    .SE(scan_en),
    .SI(low_n));
 AND2x2_ASAP7_75t_R g2 (.A(low_n),
    .B(high_n),
    .Y(q));
endmodule

module reset_bypass_case (clk,
    pclk,
    rst_n,
    presetn,
    test_mode,
    scan_en,
    scan_in,
    d,
    q,
    q_apb);
 input clk;
 input pclk;
 input rst_n;
 input presetn;
 input test_mode;
 input scan_en;
 input scan_in;
 input d;
 output q;
 output q_apb;

 wire test_n;
 wire core_stage1_n;
 wire core_synced;
 wire core_reset;
 wire band_n;
 wire band_reset;
 wire apb_stage1_n;
 wire apb_synced;
 wire apb_reset;
 wire apb_clear_d;

 INVx1_ASAP7_75t_R i0 (.A(test_mode),
    .Y(test_n));

 // Core reset synchronizer, bypass and band register
 SDFHx1_ASAP7_75t_R \u_core_reset_sync.stage1$_DFF_P_  (.CLK(clk),
    .QN(core_stage1_n),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_core_reset_sync.stage2$_DFF_P_  (.CLK(clk),
    .QN(core_synced),
    .D(core_stage1_n),
    .SE(scan_en),
    .SI(core_stage1_n));
 AOI22x1_ASAP7_75t_R g0 (.A1(test_mode),
    .A2(rst_n),
    .B1(test_n),
    .B2(core_synced),
    .Y(core_reset));
 SDFHx1_ASAP7_75t_R \band_reset$_DFF_P_  (.CLK(clk),
    .QN(band_n),
    .D(core_reset),
    .SE(scan_en),
    .SI(core_synced));
 INVx1_ASAP7_75t_R i1 (.A(band_n),
    .Y(band_reset));
 bypass_leaf u_leaf (.clk(clk),
    .reset(band_reset),
    .d(d),
    .scan_en(scan_en),
    .scan_in(band_n),
    .q(q));

 // APB reset synchronizer, bypass and one register
 SDFHx1_ASAP7_75t_R \u_apb_reset_sync.stage1$_DFF_P_  (.CLK(pclk),
    .QN(apb_stage1_n),
    .D(presetn),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_apb_reset_sync.stage2$_DFF_P_  (.CLK(pclk),
    .QN(apb_synced),
    .D(apb_stage1_n),
    .SE(scan_en),
    .SI(apb_stage1_n));
 AOI22x1_ASAP7_75t_R g1 (.A1(test_mode),
    .A2(presetn),
    .B1(test_n),
    .B2(apb_synced),
    .Y(apb_reset));
 NOR2x1_ASAP7_75t_R g2 (.A(apb_reset),
    .B(d),
    .Y(apb_clear_d));
 SDFHx1_ASAP7_75t_R \apb_state$_DFF_P_  (.CLK(pclk),
    .QN(q_apb),
    .D(apb_clear_d),
    .SE(scan_en),
    .SI(apb_synced));
endmodule
