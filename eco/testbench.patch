--- a/tb/pcs_top_tb.sv
+++ b/tb/pcs_top_tb.sv
@@ -48,7 +48,8 @@
   localparam int CUT_FILL   = 2;
   localparam int CUT_LOOSE  = 3;
 
-  localparam logic [31:0] ID_VALUE = 32'h50435301;
+  localparam logic [31:0] ID_VALUE       = 32'h50435302;
+  localparam logic [31:0] PORT_CFG_RESET = 32'h6;
 
   // ===========================================================================
   // Design under test
@@ -346,9 +347,10 @@
   longint cfg_settle [PORTS];
   longint cfg_lane_settle [LANES];
 
+  // A port leaves reset disabled, at 2.5 Gb/s
   function automatic void config_defaults();
     for (int g = 0; g < PORTS; g++) begin
-      cfg_enable[g] = 1'b1;
+      cfg_enable[g] = 1'b0;
       cfg_speed[g] = 3;
     end
     for (int m = 0; m < LANES; m++) cfg_lane_enable[m] = 1'b1;
@@ -1412,6 +1414,13 @@
     lane_port_word(g, b);
   endfunction
 
+  function automatic bit lane_ports_off(input int m);
+    for (int q = 0; q < 4; q++) begin
+      if (cfg_enable[4 * m + q] || cycle <= cfg_settle[4 * m + q]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   // A block at the lane port, descrambled
   function automatic void lane_monitor(input int m, input logic [65:0] b);
     int id;
@@ -1428,6 +1437,9 @@
       return;
     end
 
+    // No slot of a lane whose ports are all disabled may carry a MAC word
+    if (lane_ports_off(m) && b != IDLE_BLOCK) fail($sformatf("lane %0d has no enabled port and sends %017h", m, b));
+
     if (b[65:64] == 2'b10 && b[7:0] == 8'h78) begin
       id = int'(b[15:12]);
       if (b[9:8] != 2'b00 && b[9:8] != 2'b10) fail($sformatf("lane %0d: PCH packet type %02b", m, b[9:8]));
@@ -2043,6 +2055,9 @@
         int g;
         g = 16 * k + int'(mac_rx_port[4*k +: 4]);
         if (cycle >= rx_count_from && cycle < rx_count_to) rx_words[g]++;
+        if (!cfg_enable[g] && cycle > cfg_settle[g] && {mac_rx_ctrl[8*k +: 8], mac_rx_data[64*k +: 64]} !== {8'h11, FAULT_DATA}) begin
+          fail($sformatf("port %0d is disabled and delivers %02h_%016h to the MAC", g, mac_rx_ctrl[8*k +: 8], mac_rx_data[64*k +: 64]));
+        end
         check_word(RX * PORTS + g, mac_rx_data[64*k +: 64], mac_rx_ctrl[8*k +: 8]);
         if (mac_wait_link[g] && ck_linked[RX * PORTS + g] && cycle > cfg_settle[g]) mac_wait_link[g] = 1'b0;
       end
@@ -2156,6 +2171,58 @@
     end
   endtask
 
+  // Every port still disabled from reset is enabled at 2.5 Gb/s. The MAC
+  // keeps the pace that it held while the port was disabled, as it does
+  // across the reset, so the ports of a partition stay bunched on its bus.
+  task automatic enable_ports();
+    for (int g = 0; g < PORTS; g++) begin
+      if (cfg_enable[g]) continue;
+
+      // A port whose MAC sends local fault never returns to idle, so its
+      // streams are not loosened.
+      if (mac_mode[g] != M_FAULT) begin
+        for (int dir = 0; dir < 2; dir++) loosen(dir * PORTS + g, 1'b0, 0, 1'b0);
+      end
+      cfg_settle[g] = cycle + 100000;
+      apb_write(port_cfg_address(g), {29'h0, 2'(cfg_speed[g]), 1'b1});
+      cfg_enable[g] = 1'b1;
+      cfg_settle[g] = cycle + 64 + word_tenths(cfg_speed[g]) / 10;
+      for (int dir = 0; dir < 2; dir++) ck_loose_until[dir * PORTS + g] = cfg_settle[g];
+    end
+  endtask
+
+  // A read in the first APB cycle after a reset gives the value, or pslverr
+  // and zero while the bridge still sees the core in reset
+  task automatic first_read(input logic [11:0] address, input logic [31:0] value);
+    logic [31:0] rdata;
+    bit          error;
+    apb_access(1'b0, address, 32'h0, rdata, error);
+    if (error ? rdata != 32'h0 : rdata != value) begin
+      fail($sformatf("register %03h reads %08h with pslverr %0d in the first APB cycle after reset, %08h expected", address, rdata, error, value));
+    end
+    note($sformatf("read of %03h in the first APB cycle after reset: pslverr %0d", address, error));
+  endtask
+
+  // The MAC sends frames to every port while all are disabled, then ends
+  // the frames it has started and waits for each link again
+  longint disabled_frames = 0;
+
+  task automatic disabled_frames_begin();
+    for (int g = 0; g < PORTS; g++) begin
+      mac_wait_link[g] = 1'b0;
+      disabled_frames -= mac_next_seq[g];
+    end
+  endtask
+
+  task automatic disabled_frames_end();
+    for (int g = 0; g < PORTS; g++) mac_wait_link[g] = 1'b1;
+    for (int g = 0; g < PORTS; g++) while (mac_in_frame[g]) @(posedge clk);
+    for (int g = 0; g < PORTS; g++) disabled_frames += mac_next_seq[g];
+    note($sformatf("%0d frames sent to disabled ports", disabled_frames));
+    if (disabled_frames == 0) fail("no frame was sent to a disabled port");
+    disabled_frames = 0;
+  endtask
+
   // ===========================================================================
   // Scenario tasks
   // ===========================================================================
@@ -2338,8 +2405,9 @@
     gap_check[g] = 1'b0;
   endtask
 
-  // Power-up reset of both clock domains
-  task automatic start_up();
+  // Power-up reset of both clock domains. Software then enables every port
+  // at 2.5 Gb/s, unless the run sets up its ports itself.
+  task automatic start_up(input bit enable = 1'b1);
     presetn = 1'b0;
     rst_n = 1'b0;
     rst_assert = 0;
@@ -2362,6 +2430,7 @@
     // No APB access before the bridge has left its reset
     wait (presetn === 1'b1);
     repeat (3) @(posedge pclk);
+    if (enable) enable_ports();
   endtask
 
   // ===========================================================================
@@ -2487,7 +2556,17 @@
       mac_len_mode[g] = LEN_FIXED;
       mac_len_fixed[g] = 64;
     end
-    start_up();
+    start_up(1'b0);
+
+    // Frames for ports that software has not enabled yet are discarded, and
+    // no lane carries them. Each port then runs at rate from its enable.
+    apb_expect(port_cfg_address(PORTS - 1), PORT_CFG_RESET, 32'hFFFFFFFF);
+    disabled_frames_begin();
+    wait_cycles(2000);
+    disabled_frames_end();
+    for (int g = 0; g < PORTS; g += 19) apb_expect(port_sts_address(g), 32'h0, 32'h3);
+    enable_ports();
+
     wait_links(8000);
     wait_cycles(1500);
     win_from = cycle;
@@ -2671,7 +2750,7 @@
     use_vectors(5);
     use_vectors(51);
     hold_frames(1'b1);
-    start_up();
+    start_up(1'b0);
     // A 64-octet frame takes over 70,000 cycles at 10 Mb/s, so those ports
     // carry ordered sets between idle words instead.
     for (int speed = 0; speed < 3; speed++) begin
@@ -2684,6 +2763,7 @@
         end
       end
     end
+    enable_ports();
     hold_frames(1'b0);
     wait_links(20000);
     rx_count_from = cycle;
@@ -2751,7 +2831,7 @@
     end
     use_vectors(40);
     hold_frames(1'b1);
-    start_up();
+    start_up(1'b0);
     for (int g = 0; g < 32; g++) set_port(g, 1'b1, 2);
     hold_frames(1'b0);
     for (int g = 0; g < 32; g++) begin
@@ -2759,6 +2839,9 @@
       mac_wait_link[g] = 1'b0;
     end
     for (int m = 0; m < 8; m++) note($sformatf("lane %0d: receive connected after transmit block %0d, phase %0d", m, lb_connect_block[m], m % 5));
+
+    // The other ports are enabled while the first 32 link up
+    enable_ports();
     wait_links(12000);
 
     // Port restart with words in its FIFO
@@ -2974,7 +3057,7 @@
     int unsigned forced;
     for (int m = 0; m < LANES; m++) ln_ppm[m] = (m % 2 == 0) ? 100 : -100;
     hold_frames(1'b1);
-    start_up();
+    start_up(1'b0);
     for (int g = 0; g < 32; g++) begin
       if (g % 4 < 2) begin
         mac_len_mode[g] = LEN_FIXED;
@@ -2982,6 +3065,7 @@
         set_port(g, 1'b1, 0);
       end
     end
+    enable_ports();
     hold_frames(1'b0);
     wait_links(8000);
     wait_cycles(1500);
@@ -3003,6 +3087,7 @@
     note($sformatf("write in the first APB cycle after the short reset: pslverr %0d", error));
     wait_ready();
     apb_expect(12'h004, scratch_value, 32'hFFFFFFFF);
+    enable_ports();
     wait_links(8000);
     wait_cycles(1500);
 
@@ -3017,22 +3102,29 @@
     apb_access(1'b0, 12'h000, 32'h0, rdata, error);
     if (!error || rdata != 32'h0) fail($sformatf("APB read during core reset gives %08h, pslverr %0d", rdata, error));
     wait (rst_n == 1'b1);
-    apb_access(1'b0, 12'h000, 32'h0, rdata, error);
-    if (!error && rdata != ID_VALUE) fail($sformatf("ID reads %08h in the first APB cycle after reset", rdata));
-    if (error && rdata != 32'h0) fail($sformatf("ID reads %08h with pslverr after reset", rdata));
-    note($sformatf("read in the first APB cycle after reset: pslverr %0d", error));
+    first_read(port_cfg_address(0), PORT_CFG_RESET);
+    first_read(12'h000, ID_VALUE);
     wait_ready();
     wait_cycles(2);
+
+    // Port 0 is disabled by the reset, so the frame that it starts in the
+    // first ready cycle is discarded. So are the frames that the MAC sends to
+    // every port while the reset values are read.
     forced = mac_seq[0];
-    ck_skip_low[RX * PORTS + 0] = forced;
-    ck_skip_high[RX * PORTS + 0] = forced;
+    add_drop(TX * PORTS + 0, forced);
+    add_drop(RX * PORTS + 0, forced);
+    disabled_frames_begin();
     apb_expect(12'h004, 32'h0, 32'hFFFFFFFF);
     for (int k = 0; k < PARTS; k++) apb_expect(refused_address(k), (k == 1) ? 32'h1 : 32'h0, 32'hFFFF);
     apb_write(refused_address(1), 32'h0);
     apb_expect(refused_address(1), 32'h0, 32'hFFFF);
+    apb_expect(12'h000, ID_VALUE, 32'hFFFFFFFF);
+    for (int g = 0; g < PORTS; g++) apb_expect(port_cfg_address(g), PORT_CFG_RESET, 32'hFFFFFFFF);
+    disabled_frames_end();
+    enable_ports();
     wait_links(8000);
     wait_cycles(500);
-    if (ck_next_seq[TX * PORTS + 0] <= forced) fail($sformatf("port 0: frame %0d started in the first ready cycle is not on the lane", forced));
+    if (ck_next_seq[TX * PORTS + 0] <= forced) fail("port 0: no frame on the lane after it was enabled");
     refuse_port = -1;
     accept_port = -1;
 
@@ -3211,16 +3303,17 @@
     logic [11:0] unmapped [7];
     for (int g = 8; g < 16; g++) mac_mode[g] = M_IDLE;
     lb_skip[0] = 50;
-    start_up();
+    start_up(1'b0);
 
     // Reset values
     apb_expect(12'h000, ID_VALUE, 32'hFFFFFFFF);
     apb_expect(port_sts_address(0), 32'h0, 32'hFFFFFFFF);
     apb_expect(lane_sts_address(0), 32'h0, 32'hFFFFFFFF);
     apb_expect(12'h004, 32'h0, 32'hFFFFFFFF);
-    for (int g = 0; g < PORTS; g++) apb_expect(port_cfg_address(g), 32'h7, 32'hFFFFFFFF);
+    for (int g = 0; g < PORTS; g++) apb_expect(port_cfg_address(g), PORT_CFG_RESET, 32'hFFFFFFFF);
     for (int m = 0; m < LANES; m++) apb_expect(lane_cfg_address(m), 32'h1, 32'hFFFFFFFF);
     for (int k = 0; k < PARTS; k++) apb_expect(refused_address(k), 32'h0, 32'hFFFFFFFF);
+    enable_ports();
 
     // Read-write, read-only and unmapped
     apb_write(12'h000, 32'h0);
