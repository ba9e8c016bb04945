--- a/rtl/bridge_core.sv
+++ b/rtl/bridge_core.sv
@@ -34,7 +34,8 @@
   // ---------------------------------------------------------------------------
   localparam logic [9:0]  ADDRESS_ID      = 10'h000;
   localparam logic [9:0]  ADDRESS_SCRATCH = 10'h001;
-  localparam logic [31:0] IDENTIFIER      = 32'h5043_5301;
+  // Version 2: ports leave reset disabled
+  localparam logic [31:0] IDENTIFIER      = 32'h5043_5302;
 
   // ---------------------------------------------------------------------------
   // Request synchronizer
--- a/rtl/regbank_slice.sv
+++ b/rtl/regbank_slice.sv
@@ -121,10 +121,12 @@
   // ---------------------------------------------------------------------------
   // Configuration registers
   // ---------------------------------------------------------------------------
+  // A port leaves reset disabled and sends nothing until software has set
+  // its speed and enabled it.
   always_ff @(posedge clk) begin
     for (int port = 0; port < PORTS; port++) begin
       if (reset) begin
-        cfg_port_enable[port]         <= 1'b1;
+        cfg_port_enable[port]         <= 1'b0;
         cfg_port_speed[2*port +: 2]   <= SPEED_2G5;
       end else if (write_port_cfg[port]) begin
         cfg_port_enable[port]         <= write_data[0];
