deliberate test input: a change of the testbench alone, which leaves the
routed top nothing to patch
--- a/tb/pcs_top_tb.sv
+++ b/tb/pcs_top_tb.sv
@@ -51,1 +51,1 @@
-  localparam logic [31:0] ID_VALUE       = 32'h50435302;
+  localparam logic [31:0] ID_VALUE       = 32'h50435303;
