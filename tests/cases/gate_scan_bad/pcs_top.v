// -----------------------------------------------------------------------------
// pcs_top.v : six partitions, one with scan_en on test_mode
// -----------------------------------------------------------------------------
module pcs_top (clk, scan_en, test_mode);
  input clk;
  input scan_en;
  input test_mode;
  wire scan_en_trunk;

  BUFx4_ASAP7_75t_R scan_trunk (.A(scan_en), .Y(scan_en_trunk));
  pcs_partition u_partition_0 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode));
  pcs_partition u_partition_1 (.clk(clk), .scan_en(scan_en_trunk), .test_mode(test_mode));
  pcs_partition u_partition_2 (.clk(clk), .scan_en(test_mode), .test_mode(test_mode));
  pcs_partition u_partition_3 (.clk(clk), .scan_en(scan_en_trunk), .test_mode(test_mode));
  pcs_partition u_partition_4 (.clk(clk), .scan_en(scan_en), .test_mode(test_mode));
  pcs_partition u_partition_5 (.clk(clk), .scan_en(scan_en_trunk), .test_mode(test_mode));
endmodule
