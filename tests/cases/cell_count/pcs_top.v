// -----------------------------------------------------------------------------
// pcs_top.v : six partitions and one cell, cut down
// -----------------------------------------------------------------------------
module pcs_top (clk);
  input clk;
  pcs_partition u_partition_0 (
    .clk(clk)
  );
  pcs_partition u_partition_1 (
    .clk(clk)
  );
  pcs_partition u_partition_2 (
    .clk(clk)
  );
  pcs_partition u_partition_3 (
    .clk(clk)
  );
  pcs_partition u_partition_4 (
    .clk(clk)
  );
  pcs_partition u_partition_5 (
    .clk(clk)
  );
  BUFx2_ASAP7_75t_R u_buffer (
    .A(clk)
  );
endmodule
