module pcs_partition (input clk);
  fakeregfile_128x64 u_macro (.rclk(clk), .wclk(clk));
endmodule
