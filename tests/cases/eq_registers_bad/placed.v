module spare_case (input clk);
  wire low_0;
  wire low_1;
  TIELOx1_ASAP7_75t_R spare_core00_tielo (.L(low_0));
  DFFHQNx1_ASAP7_75t_R spare_core00_flop (.CLK(clk), .D(low_0), .QN());
  TIELOx1_ASAP7_75t_R spare_core01_tielo (.L(low_1));
  DFFHQNx1_ASAP7_75t_R spare_core01_flop (.CLK(clk), .D(low_1), .QN());
endmodule
