// -----------------------------------------------------------------------------
// pcs_partition.v : register-file clock gates with four faults, one missing
// -----------------------------------------------------------------------------
module pcs_partition (clk, scan_en, test_mode, ram_enable, ram_clock);
  input clk;
  input scan_en;
  input test_mode;
  input [15:0] ram_enable;
  output [15:0] ram_clock;
  wire scan_en_0;
  wire scan_en_1;
  wire scan_en_n;
  wire scan_en_gated;

  BUFx4_ASAP7_75t_R scan_buffer_0 (.A(scan_en), .Y(scan_en_0));
  HB1xp67_ASAP7_75t_R scan_buffer_1 (.A(scan_en_0), .Y(scan_en_1));
  INVx2_ASAP7_75t_R scan_inverter (.A(scan_en), .Y(scan_en_n));
  AND2x2_ASAP7_75t_R scan_and (.A(scan_en), .B(test_mode), .Y(scan_en_gated));
  ICGx4_ASAP7_75t_L \u_tx.g_lane[0].u_ram.u_write_gate.u_icg  (.CLK(clk), .ENA(ram_enable[0]), .SE(scan_en), .GCLK(ram_clock[0]));
  ICGx4_ASAP7_75t_L \u_tx.g_lane[0].u_ram.u_read_gate.u_icg  (.CLK(clk), .ENA(ram_enable[1]), .SE(scan_en_0), .GCLK(ram_clock[1]));
  ICGx4_ASAP7_75t_L \u_tx.g_lane[1].u_ram.u_write_gate.u_icg  (.CLK(clk), .ENA(ram_enable[2]), .SE(scan_en_1), .GCLK(ram_clock[2]));
  ICGx4_ASAP7_75t_L \u_tx.g_lane[1].u_ram.u_read_gate.u_icg  (.CLK(clk), .ENA(ram_enable[3]), .SE(1'b0), .GCLK(ram_clock[3]));
  ICGx4_ASAP7_75t_L \u_tx.g_lane[2].u_ram.u_write_gate.u_icg  (.CLK(clk), .ENA(ram_enable[4]), .SE(test_mode), .GCLK(ram_clock[4]));
  ICGx4_ASAP7_75t_L \u_tx.g_lane[2].u_ram.u_read_gate.u_icg  (.CLK(clk), .ENA(ram_enable[5]), .SE(scan_en_1), .GCLK(ram_clock[5]));
  ICGx4_ASAP7_75t_L \u_tx.g_lane[3].u_ram.u_write_gate.u_icg  (.CLK(clk), .ENA(ram_enable[6]), .SE(scan_en), .GCLK(ram_clock[6]));
  ICGx4_ASAP7_75t_L \u_tx.g_lane[3].u_ram.u_read_gate.u_icg  (.CLK(clk), .ENA(ram_enable[7]), .SE(scan_en_0), .GCLK(ram_clock[7]));
  ICGx4_ASAP7_75t_L \u_rx.g_lane[0].u_ram.u_write_gate.u_icg  (.CLK(clk), .ENA(ram_enable[8]), .SE(scan_en_1), .GCLK(ram_clock[8]));
  ICGx4_ASAP7_75t_L \u_rx.g_lane[0].u_ram.u_read_gate.u_icg  (.CLK(clk), .ENA(ram_enable[9]), .SE(scan_en_n), .GCLK(ram_clock[9]));
  ICGx4_ASAP7_75t_L \u_rx.g_lane[1].u_ram.u_write_gate.u_icg  (.CLK(clk), .ENA(ram_enable[10]), .SE(scan_en_gated), .GCLK(ram_clock[10]));
  ICGx4_ASAP7_75t_L \u_rx.g_lane[1].u_ram.u_read_gate.u_icg  (.CLK(clk), .ENA(ram_enable[11]), .SE(scan_en_1), .GCLK(ram_clock[11]));
  ICGx4_ASAP7_75t_L \u_rx.g_lane[2].u_ram.u_write_gate.u_icg  (.CLK(clk), .ENA(ram_enable[12]), .SE(scan_en), .GCLK(ram_clock[12]));
  ICGx4_ASAP7_75t_L \u_rx.g_lane[2].u_ram.u_read_gate.u_icg  (.CLK(clk), .ENA(ram_enable[13]), .SE(scan_en_0), .GCLK(ram_clock[13]));
  ICGx4_ASAP7_75t_L \u_rx.g_lane[3].u_ram.u_read_gate.u_icg  (.CLK(clk), .ENA(ram_enable[15]), .SE(scan_en), .GCLK(ram_clock[15]));
endmodule
