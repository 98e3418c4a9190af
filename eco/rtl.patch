# ----------------------------------------------------------------------------
# rtl.patch : ECO 1, network reset handshake at any clock ratio
# ----------------------------------------------------------------------------

diff -ruN a/rtl/net_rx.sv b/rtl/net_rx.sv
--- a/rtl/net_rx.sv
+++ b/rtl/net_rx.sv
@@ -3,6 +3,7 @@
 // ----------------------------------------------------------------------------
 module net_rx (
   input  logic         clk,
+  input  logic         rst_n,
   input  logic         core_reset,
   input  logic         test_enable,
 
@@ -64,11 +65,18 @@
   logic        port_open;
 
   // The request is raised at the first edge at which net_rst_n is low and
-  // held until net_reset falls, at least six cycles, without reading the
-  // acknowledge. That covers the round trip through both synchronizers, so
-  // an acknowledge left from an earlier request has fallen by then. The pin
-  // also gives the link a known state from the first edge after power-up.
+  // held until the acknowledge is seen, so a later reset does not restart
+  // the handshake. The request rises only while the acknowledge is seen
+  // low: in the release phase the core may still hold the acknowledge of
+  // the request that has just fallen, and a reset there keeps the request
+  // low until the acknowledge falls. link_rearm then raises it, even if the
+  // reset has ended. At power-up the link is known once the acknowledge is,
+  // which the core reset pin gives.
+  logic link_rearm;
+  logic ack_wait;
+
   assign link_reset = ~net_rst_n | net_reset;
+  assign ack_wait   = ~link_request & ack_synced;
 
   always_comb begin
     link_next = link_state;
@@ -93,13 +101,17 @@
   end
 
   always_ff @(posedge net_clk) begin
-    if (link_reset) begin
+    if ((link_reset || link_rearm) && !ack_wait) begin
       link_state <= LINK_REQUEST;
     end else begin
       link_state <= link_next;
     end
   end
 
+  always_ff @(posedge net_clk) begin
+    link_rearm <= ack_wait & (link_rearm | link_reset);
+  end
+
   assign link_request = link_state[0];
 
   // Network pointers are cleared on entry to CLEARED, at least one cycle
@@ -122,10 +134,13 @@
     .data_out (request_synced)
   );
 
-  // The acknowledge belongs to the network reset. A core reset does not
-  // clear it but counts as a finished phase, so the handshake also runs
-  // while core_reset is high.
-  assign core_clear = request_synced & (flush_ack | flush_ready | core_reset);
+  // The acknowledge belongs to the network reset. The core side neither
+  // clears nor acknowledges while the rst_n pin is low, so the acknowledge
+  // is known from the pin's first edge at power-up. Once the pin is high, a
+  // core reset counts as a finished phase, so the handshake also ends while
+  // core_reset is high. The core reset's minimum length lets the core see
+  // the fall of a request whose acknowledge the pin has cut short.
+  assign core_clear = rst_n & request_synced & (flush_ack | flush_ready | core_reset);
 
   always_ff @(posedge clk) begin
     flush_ack <= core_clear;
@@ -377,8 +392,15 @@
     end
   end
 
-  // Request held through the network reset
-  assert property (@(posedge net_clk) !net_rst_n |=> link_request);
+  // Request raised and held through the network reset once the acknowledge
+  // is seen low
+  assert property (@(posedge net_clk) !net_rst_n && !ack_wait |=> link_request);
+
+  // A low request stays low while the acknowledge is seen high
+  assert property (@(posedge net_clk) !link_request && ack_synced |=> !link_request);
+
+  // No acknowledge raised while the network side has its ports open
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(flush_ack) |-> !port_open);
 
   // No pointer cleared while the other side may still use it
   assert property (@(posedge net_clk) disable iff (link_reset !== 1'b0 || core_reset !== 1'b0) net_clear |-> !core_active);
diff -ruN a/rtl/pme.sv b/rtl/pme.sv
--- a/rtl/pme.sv
+++ b/rtl/pme.sv
@@ -137,6 +137,7 @@
 
   net_rx u_net_rx (
     .clk            (clk),
+    .rst_n          (rst_n),
     .core_reset     (core_reset),
     .test_enable    (test_enable),
     .head_valid     (head_valid),
