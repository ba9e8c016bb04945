--- a/tb/pcs_top_tb.sv
+++ b/tb/pcs_top_tb.sv
@@ -48,8 +48,9 @@
   localparam int CUT_FILL   = 2;
   localparam int CUT_LOOSE  = 3;
 
-  localparam logic [31:0] ID_VALUE       = 32'h50435302;
+  localparam logic [31:0] ID_VALUE       = 32'h50435303;
   localparam logic [31:0] PORT_CFG_RESET = 32'h6;
+  localparam int          APB_CYCLES     = 7;
 
   // ===========================================================================
   // Design under test
@@ -2088,11 +2089,24 @@
   // APB driver
   // ===========================================================================
   // Signals change on the falling edge of pclk and pready is looked at just
-  // before the rising edge, so the bench never races the bridge.
+  // before the rising edge, so the bench never races the bridge. An access
+  // made back to back leaves psel high when it completes, and the caller
+  // must start the next one at once, because that falling edge is then the
+  // start of its setup phase.
+  bit     apb_held = 1'b0;
+  longint pclk_rises = 0;
+  longint apb_setup_rise = 0;
+  longint apb_ready_rise = 0;
+  int     apb_cycles = 0;
+
+  always @(posedge pclk) pclk_rises++;
+
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
-                            output logic [31:0] rdata, output bit error);
+                            output logic [31:0] rdata, output bit error, input bit back_to_back = 1'b0);
     int waited;
-    @(negedge pclk);
+    if (!apb_held) @(negedge pclk);
+    apb_held = 1'b0;
+    apb_setup_rise = pclk_rises + 1;
     psel = 1'b1;
     penable = 1'b0;
     pwrite = write;
@@ -2108,24 +2122,38 @@
       waited++;
     end
     if (waited >= 400) fail($sformatf("APB access to %03h gets no pready", address));
+    apb_ready_rise = pclk_rises + 1;
+    apb_cycles = int'(apb_ready_rise - apb_setup_rise) + 1;
     rdata = prdata;
     error = pslverr;
     @(negedge pclk);
-    psel = 1'b0;
-    penable = 1'b0;
+    apb_held = back_to_back;
+    if (!back_to_back) begin
+      psel = 1'b0;
+      penable = 1'b0;
+    end
   endtask
 
-  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
+  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit back_to_back = 1'b0);
     logic [31:0] rdata;
     bit          error;
-    apb_access(1'b1, address, wdata, rdata, error);
+    apb_access(1'b1, address, wdata, rdata, error, back_to_back);
     if (error) fail($sformatf("APB write to %03h completes with pslverr", address));
   endtask
 
-  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
+  // A write to ID completes with pslverr
+  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] wdata, input bit back_to_back = 1'b0);
     logic [31:0] rdata;
     bit          error;
-    apb_access(1'b0, address, 32'h0, rdata, error);
+    apb_access(1'b1, address, wdata, rdata, error, back_to_back);
+    if (!error) fail($sformatf("APB write to %03h completes without pslverr", address));
+  endtask
+
+  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
+                            input bit back_to_back = 1'b0);
+    logic [31:0] rdata;
+    bit          error;
+    apb_access(1'b0, address, 32'h0, rdata, error, back_to_back);
     if (error) fail($sformatf("APB read of %03h completes with pslverr", address));
     else if ((rdata & mask) !== (value & mask)) fail($sformatf("register %03h reads %08h, %08h expected (mask %08h)", address, rdata, value, mask));
   endtask
@@ -3073,6 +3101,7 @@
     bit          error;
     logic [31:0] scratch_value;
     int unsigned forced;
+    int          id_reset_cycles [2] = '{4, 200};
     for (int m = 0; m < LANES; m++) ln_ppm[m] = (m % 2 == 0) ? 100 : -100;
     hold_frames(1'b1);
     start_up(1'b0);
@@ -3109,6 +3138,27 @@
     wait_links(8000);
     wait_cycles(1500);
 
+    // Write to ID in the first APB cycle after a short and a long reset. The
+    // bridge's copy of the core reset can still be high after the long one,
+    // and the write is then refused as during the reset. Either way it
+    // completes with pslverr and changes nothing. The ports stay disabled
+    // between the two resets.
+    foreach (id_reset_cycles[n]) begin
+      reset_request = id_reset_cycles[n];
+      wait (rst_n == 1'b0);
+      wait (rst_n == 1'b1);
+      apb_write_refused(12'h000, 32'hFFFFFFFF);
+      note($sformatf("write to ID in the first APB cycle after a reset of %0d cycles: %0d pclk cycles", id_reset_cycles[n], apb_cycles));
+      apb_expect(12'h000, ID_VALUE, 32'hFFFFFFFF);
+      wait_ready();
+      apb_expect(12'h004, 32'h0, 32'hFFFFFFFF);
+      apb_expect(port_cfg_address(0), PORT_CFG_RESET, 32'hFFFFFFFF);
+      apb_expect(port_cfg_address(PORTS - 1), PORT_CFG_RESET, 32'hFFFFFFFF);
+    end
+    enable_ports();
+    wait_links(8000);
+    wait_cycles(1500);
+
     // Long reset with words at both edges of mac_tx_ready
     refuse_port = 16;
     accept_port = 0;
@@ -3172,6 +3222,18 @@
     apb_expect(12'h004, 32'h5A5AA5A5, 32'hFFFFFFFF);
     for (int g = 0; g < PORTS; g += 13) apb_expect(port_cfg_address(g), 32'h7, 32'hFFFFFFFF);
 
+    // Write to ID in the first APB cycle after an APB reset alone
+    @(negedge pclk);
+    #2.0;
+    presetn = 1'b0;
+    repeat (4) @(negedge pclk);
+    #2.0;
+    presetn = 1'b1;
+    apb_write_refused(12'h000, 32'h0);
+    apb_expect(12'h000, ID_VALUE, 32'hFFFFFFFF);
+    apb_expect(12'h004, 32'h5A5AA5A5, 32'hFFFFFFFF);
+    for (int g = 0; g < PORTS; g += 13) apb_expect(port_cfg_address(g), 32'h7, 32'hFFFFFFFF);
+
     wait_cycles(2000);
     for (int g = 0; g < PORTS; g++) mac_stop[g] = 1'b1;
     wait_cycles(1500);
@@ -3321,6 +3383,8 @@
     logic [31:0] rdata;
     bit          error;
     logic [11:0] unmapped [7];
+    logic [31:0] id_data [4];
+    longint      sequence_start;
     for (int g = 8; g < 16; g++) mac_mode[g] = M_IDLE;
     lb_skip[0] = 50;
     start_up(1'b0);
@@ -3335,9 +3399,49 @@
     for (int k = 0; k < PARTS; k++) apb_expect(refused_address(k), 32'h0, 32'hFFFFFFFF);
     enable_ports();
 
-    // Read-write, read-only and unmapped
-    apb_write(12'h000, 32'h0);
+    // Writes to ID, each followed by a read of ID, take as long as any other
+    // access. A byte address inside ID reaches it too, because paddr[1:0] is
+    // ignored.
+    id_data[0] = 32'h0;
+    id_data[1] = 32'hFFFFFFFF;
+    id_data[2] = 32'h50435302;
+    id_data[3] = 32'hA5A55A5A;
+    apb_write(12'h004, 32'h3C3CC3C3);
+    foreach (id_data[n]) begin
+      apb_write_refused(12'(n), id_data[n]);
+      if (apb_cycles != APB_CYCLES) fail($sformatf("write to ID takes %0d pclk cycles", apb_cycles));
+      apb_expect(12'h000, ID_VALUE, 32'hFFFFFFFF);
+      if (apb_cycles != APB_CYCLES) fail($sformatf("read of ID after a write to it takes %0d pclk cycles", apb_cycles));
+    end
+    apb_expect(12'h004, 32'h3C3CC3C3, 32'hFFFFFFFF);
+    apb_expect(port_cfg_address(0), 32'h7, 32'hFFFFFFFF);
+    apb_expect(port_cfg_address(PORTS - 1), 32'h7, 32'hFFFFFFFF);
+    apb_expect(lane_cfg_address(0), 32'h1, 32'hFFFFFFFF);
+
+    // The same back to back, with normal and unmapped accesses after the
+    // errors. The sequence holds no idle cycle, so it spans exactly its
+    // accesses.
+    apb_write_refused(12'h000, 32'h0, 1'b1);
+    sequence_start = apb_setup_rise;
+    apb_expect(12'h000, ID_VALUE, 32'hFFFFFFFF, 1'b1);
+    apb_write_refused(12'h000, 32'hFFFFFFFF, 1'b1);
+    apb_write_refused(12'h000, 32'h6, 1'b1);
+    apb_write(12'h004, 32'hC3C33C3C, 1'b1);
+    apb_expect(12'h004, 32'hC3C33C3C, 32'hFFFFFFFF, 1'b1);
+    apb_write_refused(12'h000, 32'h0, 1'b1);
+    apb_expect(port_cfg_address(1), 32'h7, 32'hFFFFFFFF, 1'b1);
+    apb_write_refused(12'h000, 32'h0, 1'b1);
+    apb_access(1'b1, 12'h008, 32'h0, rdata, error, 1'b1);
+    if (!error) fail("write to unmapped 008 after a write to ID completes without pslverr");
+    apb_write_refused(12'h000, 32'h0, 1'b1);
+    apb_expect(12'h004, 32'hC3C33C3C, 32'hFFFFFFFF, 1'b1);
     apb_expect(12'h000, ID_VALUE, 32'hFFFFFFFF);
+    if (apb_ready_rise - sequence_start + 1 != 13 * APB_CYCLES) begin
+      fail($sformatf("13 accesses back to back span %0d pclk cycles", apb_ready_rise - sequence_start + 1));
+    end
+    apb_expect(port_cfg_address(0), 32'h7, 32'hFFFFFFFF);
+
+    // Read-write, read-only and unmapped
     foreach (unmapped[n]) unmapped[n] = '0;
     unmapped[0] = 12'h008;
     unmapped[1] = 12'h0FC;
