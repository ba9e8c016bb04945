deliberate test bug: ID reads 0x50435302 again (version 2, as in release 1.3),
which the ECO's testbench must catch
--- a/eco/id_read_only.patch
+++ b/eco/id_read_only.patch
@@ -7,7 +7,7 @@
 -  // Version 2: ports leave reset disabled
 -  localparam logic [31:0] IDENTIFIER      = 32'h5043_5302;
 +  // Version 3: a write to ID completes with an error
-+  localparam logic [31:0] IDENTIFIER      = 32'h5043_5303;
++  localparam logic [31:0] IDENTIFIER      = 32'h5043_5302;
  
    // ---------------------------------------------------------------------------
    // Request synchronizer
