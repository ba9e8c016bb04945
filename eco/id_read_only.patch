--- a/rtl/bridge_core.sv
+++ b/rtl/bridge_core.sv
@@ -34,8 +34,8 @@
   // ---------------------------------------------------------------------------
   localparam logic [9:0]  ADDRESS_ID      = 10'h000;
   localparam logic [9:0]  ADDRESS_SCRATCH = 10'h001;
-  // Version 2: ports leave reset disabled
-  localparam logic [31:0] IDENTIFIER      = 32'h5043_5302;
+  // Version 3: a write to ID completes with an error
+  localparam logic [31:0] IDENTIFIER      = 32'h5043_5303;
 
   // ---------------------------------------------------------------------------
   // Request synchronizer
@@ -134,10 +134,14 @@
   end
 
   logic        local_hit;
+  logic        local_error;
   logic [31:0] local_data;
 
-  assign local_hit  = select_id | select_scratch;
-  assign local_data = select_id ? IDENTIFIER : (select_scratch ? scratch : '0);
+  // ID is read-only. The access command has already gone out on the access
+  // bus, where no slice decodes the ID address, so only the error is added.
+  assign local_hit   = select_id | select_scratch;
+  assign local_error = select_id & command_write;
+  assign local_data  = select_id ? IDENTIFIER : (select_scratch ? scratch : '0);
 
   // ---------------------------------------------------------------------------
   // Acknowledge
@@ -165,7 +169,7 @@
       response_error <= 1'b1;
       response_data  <= '0;
     end else if (reply) begin
-      response_error <= ~(local_hit | return_hit);
+      response_error <= ~(local_hit | return_hit) | local_error;
       response_data  <= local_data | {16'b0, return_data};
     end
   end
