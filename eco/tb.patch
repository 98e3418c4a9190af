# ----------------------------------------------------------------------------
# tb.patch : ECO 1 bench, reset rules at any clock ratio
# ----------------------------------------------------------------------------

diff -ruN a/tb/checks/reset_x_tb.sv b/tb/checks/reset_x_tb.sv
--- a/tb/checks/reset_x_tb.sv
+++ b/tb/checks/reset_x_tb.sv
@@ -7,22 +7,32 @@
   localparam int  NET_RESET  = 4;
   localparam int  CREDITS    = 8;
 
-  // Handshake limit after the network reset rises, and the run after it
-  localparam int  READY_CLK  = 120;
-  localparam int  READY_NET  = 13;
+  // Handshake limit after the later reset rises, and the run after it
+  localparam int  READY_CLK  = 123;
+  localparam int  READY_NET  = 17;
   localparam int  RUN_AFTER  = 400;
 
   // --------------------------------------------------------------------------
   // Settings
   // --------------------------------------------------------------------------
   // A reset with a fall time above zero is high until then, to try the skew
-  // between the resets at other clock periods.
-  real clk_ns        = 0.9375;
-  real net_clk_ns    = 1.25;
-  real net_phase_ns  = 0.3;
-  real core_fall_ns  = 0.0;
-  real net_fall_ns   = 0.0;
-  bit  settings_done = 1'b0;
+  // between the resets at other clock periods. By the ECO 1 rule both resets
+  // are then low together for exactly 4 clk and 4 net_clk cycles, and the
+  // one named by release_last rises release_gap cycles of its own clock
+  // after the other. By the release 1.3 rule each is held for 4 cycles of
+  // its own clock.
+  real   clk_ns        = 0.9375;
+  real   net_clk_ns    = 1.25;
+  real   net_phase_ns  = 0.3;
+  real   core_fall_ns  = 0.0;
+  real   net_fall_ns   = 0.0;
+  real   ratio         = 0.0;
+  string assert_last   = "";
+  real   assert_gap    = 2.0;
+  string release_last  = "network";
+  real   release_gap   = 2.0;
+  string power_rule    = "eco";
+  bit    settings_done = 1'b0;
 
   initial begin
     void'($value$plusargs("clk_ns=%f", clk_ns));
@@ -30,6 +40,17 @@
     void'($value$plusargs("net_phase_ns=%f", net_phase_ns));
     void'($value$plusargs("core_fall_ns=%f", core_fall_ns));
     void'($value$plusargs("net_fall_ns=%f", net_fall_ns));
+    void'($value$plusargs("assert_last=%s", assert_last));
+    void'($value$plusargs("assert_gap=%f", assert_gap));
+    void'($value$plusargs("release_last=%s", release_last));
+    void'($value$plusargs("release_gap=%f", release_gap));
+    void'($value$plusargs("power_rule=%s", power_rule));
+    if ($value$plusargs("ratio=%f", ratio))
+      net_clk_ns = ratio * clk_ns;
+    if (assert_last == "core")
+      core_fall_ns = assert_gap * clk_ns;
+    else if (assert_last == "network")
+      net_fall_ns = assert_gap * clk_ns;
     settings_done = 1'b1;
   end
 
@@ -41,15 +62,27 @@
   logic rst_n     = 1'b0;
   logic net_rst_n = 1'b0;
 
+  // Edges on absolute times, so the mean periods are exact
   initial begin
+    realtime edge_at;
     wait (settings_done);
-    forever #(clk_ns / 2.0) clk = ~clk;
+    edge_at = 0.0;
+    forever begin
+      edge_at += clk_ns / 2.0;
+      #(edge_at - $realtime);
+      clk = ~clk;
+    end
   end
 
   initial begin
+    realtime edge_at;
     wait (settings_done);
-    #(net_phase_ns);
-    forever #(net_clk_ns / 2.0) net_clk = ~net_clk;
+    edge_at = net_phase_ns;
+    forever begin
+      #(edge_at - $realtime);
+      net_clk = ~net_clk;
+      edge_at += net_clk_ns / 2.0;
+    end
   end
 
   initial begin
@@ -64,28 +97,79 @@
     join
   end
 
-  // Each reset is released after its minimum length of its own clock
+  // Releases are kept 3 ps off the rising edges of the reset's own clock
+  realtime clk_rise = -1.0;
+  realtime net_rise = -1.0;
+
+  always @(posedge clk) clk_rise = $realtime;
+  always @(posedge net_clk) net_rise = $realtime;
+
+  function automatic bit near_rise(input bit network);
+    realtime last;
+    realtime period;
+    last = network ? net_rise : clk_rise;
+    period = network ? net_clk_ns : clk_ns;
+    return $realtime - last < 0.003 || last + period - $realtime < 0.003;
+  endfunction
+
+  task automatic release_at(input bit network, input realtime at);
+    if (at > $realtime)
+      #(at - $realtime);
+    while (near_rise(network))
+      #0.005;
+    if (network)
+      net_rst_n = 1'b1;
+    else
+      rst_n = 1'b1;
+  endtask
+
   int clk_edges = 0;
   int net_edges = 0;
   always @(posedge clk) if (rst_n === 1'b0) clk_edges++;
   always @(posedge net_clk) if (net_rst_n === 1'b0) net_edges++;
 
-  bit core_released = 1'b0;
+  realtime net_release;
+  bit      core_released = 1'b0;
+  bit      net_released  = 1'b0;
+
   initial begin
-    wait (clk_edges == CORE_RESET);
-    @(negedge clk);
-    rst_n = 1'b1;
-    core_released = 1'b1;
+    bit      network_last;
+    realtime both_low;
+    wait (settings_done);
+    if (power_rule != "eco" && power_rule != "release13" || release_last != "core" && release_last != "network")
+      complain($sformatf("unknown release order %s or rule %s", release_last, power_rule));
+    if (power_rule == "release13") begin
+      fork
+        begin
+          wait (clk_edges == CORE_RESET);
+          @(negedge clk);
+          rst_n = 1'b1;
+        end
+        begin
+          wait (net_edges == NET_RESET);
+          @(negedge net_clk);
+          net_rst_n = 1'b1;
+        end
+      join
+    end else begin
+      network_last = release_last == "network";
+      both_low = core_fall_ns > net_fall_ns ? core_fall_ns : net_fall_ns;
+      release_at(!network_last, both_low + 4.0 * clk_ns + 4.0 * net_clk_ns);
+      release_at(network_last, $realtime + release_gap * (network_last ? net_clk_ns : clk_ns));
+    end
   end
 
-  realtime net_release;
-  bit      net_released = 1'b0;
-  initial begin
-    wait (net_edges == NET_RESET);
-    @(negedge net_clk);
-    net_rst_n = 1'b1;
-    net_release = $realtime;
-    net_released = 1'b1;
+  // The rise at time zero of a reset that falls late is no release
+  always @(posedge rst_n) begin
+    if (clk_edges > 0)
+      core_released = 1'b1;
+  end
+
+  always @(posedge net_rst_n) begin
+    if (net_edges > 0) begin
+      net_released = 1'b1;
+      net_release = $realtime;
+    end
   end
 
   // --------------------------------------------------------------------------
@@ -184,7 +268,7 @@
     wait (core_released && net_released);
     #(READY_CLK * clk_ns + READY_NET * net_clk_ns);
     if (!ready)
-      complain("net_in_ready has not risen within 120 clk and 12 net_clk cycles of the reset");
+      complain("net_in_ready has not risen within 123 clk and 16 net_clk cycles of the later reset");
     #(RUN_AFTER * clk_ns);
     if (credits != CREDITS)
       complain($sformatf("%0d receive credits returned, not %0d", credits, CREDITS));
diff -ruN a/tb/net_source.sv b/tb/net_source.sv
--- a/tb/net_source.sv
+++ b/tb/net_source.sv
@@ -6,14 +6,17 @@
 ) (
   input  logic         net_clk,
   input  logic         net_rst_n,
+  input  logic         rst_n,
   output logic         net_in_valid,
   input  logic         net_in_ready,
   output logic         net_in_config,
   output logic [127:0] net_in_data
 );
 
-  // Edges after a network reset at which net_in_ready is still low, the
-  // shortest handshake at any clock ratio
+  // Edges after a network reset alone at which net_in_ready is still low,
+  // the shortest handshake at any clock ratio. A core reset that is low at
+  // any time in the handshake may open the ports early, so the count is not
+  // checked for that handshake.
   localparam int HANDSHAKE_EDGES = 8;
 
   // Records and their acceptance
@@ -38,6 +41,11 @@
   bit  armed       = 1'b0;
   int  errors      = 0;
 
+  // Network handshake, from the first edge that sees net_rst_n low until
+  // net_in_ready is seen high
+  bit  handshake   = 1'b0;
+  bit  core_seen   = 1'b0;
+
   initial begin
     net_in_valid  = 1'b0;
     net_in_config = 1'b0;
@@ -65,9 +73,20 @@
     return {$urandom, $urandom, $urandom, $urandom};
   endfunction
 
+  // Core reset inside the handshake
+  always @(rst_n) begin
+    if (handshake && rst_n !== 1'b1)
+      core_seen = 1'b1;
+  end
+
   // Handshake and presentation
   always @(posedge net_clk) begin
     if (!net_rst_n) begin
+      if (!handshake) begin
+        handshake = 1'b1;
+        core_seen = rst_n !== 1'b1;
+      end
+
       // the pending record goes with the reset, as for a source on the same reset
       reset_edges++;
       high_edges = 0;
@@ -86,9 +105,16 @@
         high_edges++;
       if (armed && $isunknown(net_in_ready))
         complain("net_in_ready is unknown");
-      if (armed && high_edges <= HANDSHAKE_EDGES && net_in_ready === 1'b1)
+      if (handshake && rst_n !== 1'b1)
+        core_seen = 1'b1;
+      if (armed && !core_seen && high_edges <= HANDSHAKE_EDGES && net_in_ready === 1'b1)
         complain($sformatf("net_in_ready is high at edge %0d after the network reset, before the handshake can have ended",
                            high_edges));
+      if (handshake && core_seen && high_edges <= HANDSHAKE_EDGES && net_in_ready === 1'b1)
+        $display("%0.3f ns source: ports open at edge %0d after the network reset, a core reset was low in the handshake",
+                 $realtime, high_edges);
+      if (net_in_ready === 1'b1)
+        handshake = 1'b0;
       if (net_in_valid && net_in_ready === 1'b1) begin
         accept_time[current] = $realtime;
         accepted++;
diff -ruN a/tb/pme_tb.sv b/tb/pme_tb.sv
--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -20,6 +20,14 @@
   real   net_phase_ns    = 0.3;
   real   net_shift_ns    = 0.0;
   real   reset_skew      = 2.0;
+  real   ratio           = 0.0;
+  string assert_last     = "core";
+  string release_last    = "network";
+  string power_rule      = "eco";
+  real   assert_gap      = 2.0;
+  real   release_gap     = 2.0;
+  int    passes          = 2;
+  string second_kind     = "all";
   int    watchdog_cycles = 400000;
   bit    settings_done   = 1'b0;
 
@@ -31,7 +39,17 @@
     void'($value$plusargs("net_period_ns=%f", net_period_ns));
     void'($value$plusargs("net_phase_ns=%f", net_phase_ns));
     void'($value$plusargs("reset_skew=%f", reset_skew));
+    void'($value$plusargs("assert_last=%s", assert_last));
+    void'($value$plusargs("release_last=%s", release_last));
+    void'($value$plusargs("power_rule=%s", power_rule));
+    void'($value$plusargs("assert_gap=%f", assert_gap));
+    void'($value$plusargs("release_gap=%f", release_gap));
+    void'($value$plusargs("passes=%d", passes));
+    void'($value$plusargs("second_kind=%s", second_kind));
     void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
+    // N/T, with T kept
+    if ($value$plusargs("ratio=%f", ratio))
+      net_period_ns = ratio * period_ns;
     void'($urandom(seed));
     settings_done = 1'b1;
   end
@@ -44,26 +62,33 @@
   logic rst_n     = 1'b0;
   logic net_rst_n = 1'b0;
 
-  // Edges are placed on absolute times, so the mean period is exact.
+  // Edges are placed on absolute times, so the mean period is exact. The
+  // next and the last toggle of each clock are kept to place resets off its
+  // edges.
+  realtime clk_edge_at    = 0.0;
+  realtime clk_toggled_at = -1.0;
+  realtime net_edge_at    = 0.0;
+  realtime net_toggled_at = -1.0;
+
   initial begin : core_clock
-    realtime edge_at;
     wait (settings_done);
-    edge_at = 0.0;
+    clk_edge_at = 0.0;
     forever begin
-      edge_at += period_ns / 2.0;
-      #(edge_at - $realtime);
+      clk_edge_at += period_ns / 2.0;
+      #(clk_edge_at - $realtime);
       clk = ~clk;
+      clk_toggled_at = $realtime;
     end
   end
 
   initial begin : network_clock
-    realtime edge_at;
     wait (settings_done);
-    edge_at = net_phase_ns;
+    net_edge_at = net_phase_ns;
     forever begin
-      #(edge_at - $realtime);
+      #(net_edge_at - $realtime);
       net_clk = ~net_clk;
-      edge_at += net_period_ns / 2.0 + net_shift_ns;
+      net_toggled_at = $realtime;
+      net_edge_at += net_period_ns / 2.0 + net_shift_ns;
       net_shift_ns = 0.0;
     end
   end
@@ -118,6 +143,7 @@
   net_source source (
     .net_clk       (net_clk),
     .net_rst_n     (net_rst_n),
+    .rst_n         (rst_n),
     .net_in_valid  (net_in_valid),
     .net_in_ready  (net_in_ready),
     .net_in_config (net_in_config),
@@ -370,8 +396,9 @@
   end
 
   // The design's assertions are held off until each reset has been seen low
-  // at two edges, so both reset registers are set, because a random start
-  // can leave them deasserted before that.
+  // at three edges, so both reset registers are set before the first check,
+  // because a random start can leave them deasserted before that. At the
+  // second edge the register is only being set.
   initial begin : assertion_start
     int core_low;
     int net_low;
@@ -379,12 +406,12 @@
     core_low = 0;
     net_low = 0;
     fork
-      while (core_low < 2) begin
+      while (core_low < 3) begin
         @(posedge clk);
         if (rst_n === 1'b0)
           core_low++;
       end
-      while (net_low < 2) begin
+      while (net_low < 3) begin
         @(posedge net_clk);
         if (net_rst_n === 1'b0)
           net_low++;
@@ -393,54 +420,151 @@
     $asserton(0, dut);
   end
 
+  // ECO 1 minimum lengths: 4 clk and 4 net_clk cycles for a core reset alone
+  // and for the overlap of both at power-up, in time and in clk edges
+  function automatic realtime overlap_ns();
+    return 4.0 * period_ns + 4.0 * net_period_ns;
+  endfunction
+
+  function automatic int core_minimum();
+    return 4 + int'($ceil(4.0 * net_period_ns / period_ns - 0.001));
+  endfunction
+
+  // Cycles of a crossing counted in the own clock: three of each clock, for
+  // the registers on either side, the two synchronizer stages and the phase
+  function automatic int crossing_cycles(input real own_ns, input real other_ns);
+    return 3 + int'($ceil(3.0 * other_ns / own_ns - 0.001));
+  endfunction
+
+  // Both resets are low from time zero, and together for at least the ECO 1
+  // overlap even where the counts asked for are shorter.
   task automatic start_resets(input int core_cycles, input int net_cycles);
-    core_left = core_cycles;
-    net_left = net_cycles;
+    int core_needed;
+    int net_needed;
+    core_needed = int'($ceil(overlap_ns() / period_ns + 0.5));
+    net_needed = int'($ceil((overlap_ns() - net_phase_ns) / net_period_ns + 1.0));
+    core_left = core_cycles > core_needed ? core_cycles : core_needed;
+    net_left = net_cycles > net_needed ? net_cycles : net_needed;
     while (rst_n !== 1'b1 || net_rst_n !== 1'b1)
       @(negedge clk);
     ready_after_handshake();
   endtask
 
-  // Power-up with the later reset falling skew clk cycles after the other,
-  // the network reset if skew is positive
-  task automatic skewed_resets(input int core_cycles, input int net_cycles, input real skew);
-    if (skew == 0.0) begin
-      start_resets(core_cycles, net_cycles);
-      return;
+  // A rising edge of the reset's own clock within 3 ps of now
+  function automatic bit near_rise(input bit network);
+    if (network)
+      return net_clk === 1'b0 ? net_edge_at - $realtime < 0.003 : $realtime - net_toggled_at < 0.003;
+    return clk === 1'b0 ? clk_edge_at - $realtime < 0.003 : $realtime - clk_toggled_at < 0.003;
+  endfunction
+
+  // One reset driven at a time, moved off the rising edges of its own clock
+  task automatic drive_reset(input bit network, input logic level, input realtime at);
+    if (at > $realtime)
+      #(at - $realtime);
+    while (near_rise(network))
+      #0.005;
+    if (network)
+      net_rst_n = level;
+    else
+      rst_n = level;
+  endtask
+
+  // Both resets, the one named by assert_last falling assert_gap clk cycles
+  // after the other. By the ECO 1 rule they then stay low together for
+  // exactly 4 clk and 4 net_clk cycles, and the one named by release_last
+  // rises release_gap cycles of its own clock after the other. By the
+  // release 1.3 rule each is held for 4 cycles of its own clock. At power-up
+  // the first is low from time zero.
+  task automatic reset_sequence(input bit power_up);
+    bit    network_last;
+    bit    network_released_last;
+    string last_name;
+    network_last = assert_last == "network";
+    last_name = network_last ? "network" : "core";
+    network_released_last = release_last == "network";
+    if (power_rule != "eco" && power_rule != "release13" || assert_last != "core" && assert_last != "network"
+        || release_last != "core" && release_last != "network") begin
+      complain($sformatf("unknown reset order %s, %s or rule %s", assert_last, release_last, power_rule));
+      verdict();
     end
-    if (skew > 0.0) begin
-      core_left = core_cycles;
-      net_rst_n = 1'b1;
-      #(skew * period_ns);
-      net_rst_n = 1'b0;
-      net_left = net_cycles;
+    if (power_up) begin
+      if (network_last)
+        net_rst_n = 1'b1;
+      else
+        rst_n = 1'b1;
     end else begin
-      net_left = net_cycles;
-      rst_n = 1'b1;
-      #(-skew * period_ns);
-      rst_n = 1'b0;
-      core_left = core_cycles;
+      drive_reset(!network_last, 1'b0, $realtime);
+    end
+    if (power_rule == "release13") begin
+      if (network_last)
+        core_left = 4;
+      else
+        net_left = 4;
     end
+
+    drive_reset(network_last, 1'b0, $realtime + assert_gap * period_ns);
+    $display("%0.3f ns: %s reset falls last, %s rule", $realtime, last_name, power_rule);
+    if (power_rule == "release13") begin
+      if (network_last)
+        net_left = 4;
+      else
+        core_left = 4;
+    end else begin
+      drive_reset(!network_released_last, 1'b1, $realtime + overlap_ns());
+      drive_reset(network_released_last, 1'b1,
+                  $realtime + release_gap * (network_released_last ? net_period_ns : period_ns));
+    end
+
     while (rst_n !== 1'b1 || net_rst_n !== 1'b1)
       @(negedge clk);
     ready_after_handshake();
   endtask
 
-  // The handshake ends within 120 clk and 12 net_clk cycles of the last
+  // Power-up with the later reset falling skew clk cycles after the other,
+  // the network reset if skew is positive, and rising last
+  task automatic skewed_resets(input real skew);
+    if (skew == 0.0) begin
+      start_resets(4, 4);
+      return;
+    end
+    assert_last = skew > 0.0 ? "network" : "core";
+    release_last = assert_last;
+    assert_gap = skew > 0.0 ? skew : -skew;
+    power_rule = "eco";
+    reset_sequence(1'b1);
+  endtask
+
+  // The handshake ends within 123 clk and 16 net_clk cycles of the last
   // reset rising, and one more network cycle is allowed for the sample.
-  task automatic ready_after_handshake();
+  //
+  // After a network reset alone it cannot end before the core has seen the
+  // request fall and dropped the acknowledge. The request is held until the
+  // reset register falls and through the cleared phase, so it falls after
+  // the third edge that sees the reset high at the earliest. The core then
+  // takes 2 clk cycles for its synchronizer and its register, and the
+  // network synchronizer one more net_clk cycle. A core reset that was low
+  // in the handshake holds the acknowledge low and may open the ports
+  // early, so that handshake has no lower bound.
+  task automatic ready_after_handshake(input bit network_alone = 1'b0);
     realtime rise;
     realtime limit;
+    realtime earliest;
     rise = $realtime;
-    limit = rise + 120 * period_ns + 13 * net_period_ns;
+    limit = rise + 123 * period_ns + 17 * net_period_ns;
+    earliest = 0.0;
     forever begin
       @(posedge net_clk);
+      if (earliest == 0.0)
+        earliest = $realtime + 3 * net_period_ns + 2 * period_ns;
       if (net_in_ready === 1'b1) begin
         $display("%0.3f ns: net_in_ready is back %0.1f ns after the reset", $realtime, $realtime - rise);
+        if (network_alone && !source.core_seen && $realtime < earliest)
+          complain($sformatf("net_in_ready rose %0.3f ns after the network reset, before the core can have seen the request fall",
+                             $realtime - rise));
         break;
       end
       if ($realtime > limit) begin
-        complain("net_in_ready has not risen within 120 clk and 12 net_clk cycles of the reset");
+        complain("net_in_ready has not risen within 123 clk and 16 net_clk cycles of the reset");
         break;
       end
     end
@@ -485,7 +609,7 @@
     run_steps(first, last);
     while (net_rst_n !== 1'b1)
       @(negedge net_clk);
-    ready_after_handshake();
+    ready_after_handshake(1'b1);
   endtask
 
   task automatic both_resets(input int core_length, input int first, input int last);
@@ -493,10 +617,16 @@
     sink.old_limit = sink.expect_limit;
     core_request = core_length;
     net_request = 4;
-    while (net_rst_n !== 1'b0 || rst_n !== 1'b0)
-      @(negedge clk);
+
+    // The next steps are set up once the network reset is low, so that none
+    // of their records is taken before it. At N/T of 1/8 the network reset
+    // can be over before the core reset is low.
+    while (net_rst_n !== 1'b0)
+      @(negedge net_clk);
     show_reset("both");
     run_steps(first, last);
+    while (rst_n !== 1'b0)
+      @(negedge clk);
     while (net_rst_n !== 1'b1 || rst_n !== 1'b1)
       @(negedge net_clk);
     ready_after_handshake();
@@ -671,14 +801,14 @@
     wait_steps(2);
 
     // idle at the minimum length, the next record in the first cycle after it
-    core_reset(4, 3, 3);
+    core_reset(core_minimum(), 3, 3);
     wait_steps(3);
 
     // mid-spread
     run_steps(4, 4);
     wait_records(clear_record(4) + 60);
     cycles(100);
-    core_reset(4, 5, 5);
+    core_reset(core_minimum(), 5, 5);
     wait_steps(5);
     finish_run();
   endtask
@@ -690,19 +820,19 @@
     // mid-send
     run_steps(0, 1);
     wait_engine(transform_of(1), GRIDS, 500);
-    core_reset(4, 2, 2);
+    core_reset(core_minimum(), 2, 2);
     wait_steps(2);
 
     // mid k-space pass
     run_steps(3, 3);
     wait_engine(transform_of(3), KSPACE, 1500);
-    core_reset(4, 4, 4);
+    core_reset(core_minimum(), 4, 4);
     wait_steps(4);
 
     // mid-receive
     run_steps(5, 5);
     wait_engine(transform_of(5), POTENTIALS, 500);
-    core_reset(4, 6, 6);
+    core_reset(core_minimum(), 6, 6);
     wait_steps(6);
 
     // mid-gather, with the force FIFO full
@@ -712,7 +842,7 @@
     cycles(600);
     sink.old_index = sink.expect_index;
     sink.old_limit = sink.expect_limit;
-    core_reset(4, 8, 8);
+    core_reset(core_minimum(), 8, 8);
     cycles(50);
     sink.ready_hold = 1'b0;
     wait_steps(8);
@@ -773,7 +903,7 @@
     sink.expect_limit = first_force(7);
     while (net_rst_n !== 1'b1)
       @(negedge net_clk);
-    ready_after_handshake();
+    ready_after_handshake(1'b1);
     while (engine.transform <= transform_of(6))
       @(posedge clk);
     run_steps(7, 7);
@@ -791,14 +921,14 @@
     wait_forces(first_force(1) + 6);
     sink.ready_hold = 1'b1;
     cycles(100);
-    both_resets(4, 2, 2);
+    both_resets(core_minimum(), 2, 2);
     sink.ready_hold = 1'b0;
     sink.ready_percent = 100;
 
     // mid-spread
     wait_records(clear_record(2) + 60);
     cycles(50);
-    both_resets(4, 3, 3);
+    both_resets(core_minimum(), 3, 3);
 
     // mid k-space pass, the handshake running while the core is in reset
     wait_engine(transform_of(3), KSPACE, 1500);
@@ -807,18 +937,56 @@
     finish_run();
   endtask
 
-  // Network resets stepped across the cycles of a crossing and across
-  // clock phases: odd steps are cut in the spread, even ones in the gather.
+  // Resets stepped across the cycles of a crossing and across clock phases:
+  // odd steps are cut in the spread, even ones in the gather. Each reset
+  // alone and both together are started in every cycle of a record crossing,
+  // counted in the network clock for a network reset, in the core clock for
+  // a core reset and in the faster one for both. Steps 1 to 12 are played in
+  // turn as often as the trials need, and the last step follows the last
+  // trial.
+  localparam int NETWORK_RESET = 0;
+  localparam int CORE_RESET    = 1;
+  localparam int BOTH_RESETS   = 2;
+
   task automatic run_sweep();
-    int last;
+    int    last;
+    int    s;
+    int    next;
+    int    limit [3];
+    int    kinds [$];
+    int    offsets [$];
+    real   faster_ns;
+    string names [3];
     load_case("sweep");
     start_resets(16, 16);
     run_steps(0, 0);
     wait_steps(0);
     last = step_count - 1;
-    source.pace = 24;
+
+    // trials
+    faster_ns = net_period_ns < period_ns ? net_period_ns : period_ns;
+    limit[NETWORK_RESET] = crossing_cycles(net_period_ns, period_ns);
+    limit[CORE_RESET] = crossing_cycles(period_ns, net_period_ns);
+    limit[BOTH_RESETS] = crossing_cycles(faster_ns, net_period_ns + period_ns - faster_ns);
+    names = '{"network", "core", "both"};
+    for (int offset = 0; offset <= limit[NETWORK_RESET] || offset <= limit[CORE_RESET]
+                         || offset <= limit[BOTH_RESETS]; offset++)
+      for (int kind = 0; kind < 3; kind++)
+        if (offset <= limit[kind]) begin
+          kinds.push_back(kind);
+          offsets.push_back(offset);
+        end
+    $display("sweep: %0d trials, offsets up to %0d network, %0d core and %0d both", kinds.size(),
+             limit[NETWORK_RESET], limit[CORE_RESET], limit[BOTH_RESETS]);
+
+    // one record for every 32 clk cycles
+    source.pace = int'($ceil(32.0 * period_ns / net_period_ns - 0.001));
+    s = 1;
     run_steps(1, 1);
-    for (int s = 1; s < last; s++) begin
+    for (int trial = 0; trial < kinds.size(); trial++) begin
+      next = s + 1 < last ? s + 1 : 1;
+      if (trial == kinds.size() - 1)
+        next = last;
       net_shift_ns = 0.23;
       if (s % 2) begin
         wait_records(clear_record(s) + 4);
@@ -827,9 +995,30 @@
         wait_records(gather_record(s) + 2);
         wait_forces(first_force(s) + 3);
       end
-      after_handshake(((s - 1) / 2) % 6);
-      network_reset(4, s + 1, s + 1);
+      after_handshake(0);
+      $display("trial %0d: %s reset %0d cycles after a record, step %0d cut", trial, names[kinds[trial]],
+               offsets[trial], s);
+      case (kinds[trial])
+        NETWORK_RESET: begin
+          repeat (offsets[trial]) @(posedge net_clk);
+          network_reset(4, next, next);
+        end
+        CORE_RESET: begin
+          cycles(offsets[trial]);
+          sink.old_index = sink.expect_index;
+          sink.old_limit = sink.expect_limit;
+          core_reset(core_minimum(), next, next);
+        end
+        default: begin
+          if (net_period_ns < period_ns)
+            repeat (offsets[trial]) @(posedge net_clk);
+          else
+            cycles(offsets[trial]);
+          both_resets(core_minimum(), next, next);
+        end
+      endcase
       sink.ready_percent = 100;
+      s = next;
     end
     wait_steps(last);
     finish_run();
@@ -857,7 +1046,7 @@
     show_reset("network");
     while (net_rst_n !== 1'b1)
       @(negedge net_clk);
-    ready_after_handshake();
+    ready_after_handshake(1'b1);
   endtask
 
   // Both resets of minimum length, the core reset first seen low within the
@@ -882,7 +1071,7 @@
         core_edge = $realtime + 1.5 * period_ns;
         if (network_first ? core_edge > network_edge + 0.002 && core_edge < network_edge + period_ns + 0.002
                           : core_edge > network_edge - period_ns - 0.002 && core_edge < network_edge - 0.002) begin
-          core_request = 4;
+          core_request = core_minimum();
           break;
         end
         if (core_edge > network_edge + 2 * period_ns) begin
@@ -907,7 +1096,7 @@
 
   task automatic run_reset_bounds();
     load_case("reset_bounds");
-    skewed_resets(4, 4, reset_skew);
+    skewed_resets(reset_skew);
     run_steps(0, 1);
     wait_steps(1);
     for (int s = 2; s < step_count - 4; s += 2) begin
@@ -932,6 +1121,142 @@
     finish_run();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Handshake and power-up runs
+  // --------------------------------------------------------------------------
+  // A network reset of minimum length while the block is idle, and the edges
+  // from the first that sees it low until net_in_ready is seen high
+  task automatic handshake_length(output int edges);
+    realtime earliest;
+    realtime limit;
+    @(negedge net_clk);
+    net_request = 4;
+    @(posedge net_clk);
+    @(posedge net_clk);
+
+    // bounds as in ready_after_handshake, from the fourth edge after this one
+    earliest = $realtime + 7 * net_period_ns + 2 * period_ns;
+    limit = $realtime + 123 * period_ns + 21 * net_period_ns;
+    edges = 0;
+    forever begin
+      @(negedge net_clk);
+      if (net_in_ready === 1'b1) begin
+        if (!source.core_seen && $realtime < earliest)
+          complain("net_in_ready rose before the core can have seen the request fall");
+        break;
+      end
+      edges++;
+      if ($realtime > limit) begin
+        complain("net_in_ready has not risen within 123 clk and 16 net_clk cycles of the reset");
+        break;
+      end
+    end
+    run_steps(0, 1);
+    wait_steps(1);
+  endtask
+
+  // A second network reset of minimum length, first seen low at the given
+  // edge of the handshake of a first one. Steps 0 and 1 are offered from the
+  // first cycle after it.
+  task automatic second_reset_trial(input int second);
+    @(negedge net_clk);
+    net_request = 4;
+    @(posedge net_clk);
+    $display("second reset at edge %0d", second);
+    repeat (second) @(negedge net_clk);
+    net_request = 4;
+    while (net_rst_n !== 1'b0)
+      @(negedge net_clk);
+    run_steps(0, 1);
+    while (net_rst_n !== 1'b1)
+      @(negedge net_clk);
+    ready_after_handshake(1'b1);
+    wait_steps(1);
+  endtask
+
+  // A core reset of minimum length requested at the given clk edge after
+  // the first edge that sees a network reset low. Steps 0 and 1 are offered
+  // once the core reset is low.
+  task automatic core_in_handshake_trial(input int delay);
+    @(negedge net_clk);
+    net_request = 4;
+    @(posedge net_clk);
+    @(posedge net_clk);
+    $display("core reset at clk edge %0d of the handshake", delay);
+    repeat (delay) @(posedge clk);
+    @(negedge clk);
+    core_request = core_minimum();
+    while (rst_n !== 1'b0)
+      @(negedge clk);
+    run_steps(0, 1);
+    while (rst_n !== 1'b1 || net_rst_n !== 1'b1)
+      @(negedge clk);
+    ready_after_handshake();
+    wait_steps(1);
+  endtask
+
+  // A second network reset in each cycle of a running handshake, from the
+  // first edge at which the first reset is seen high to the first edge with
+  // net_in_ready high, then a core reset in each clk cycle of it, or only
+  // the kind named by second_kind. Each pass moves the network clock
+  // against the core clock and measures the handshake again.
+  task automatic run_second_reset();
+    int length;
+    int core_edges;
+    if (second_kind != "all" && second_kind != "network" && second_kind != "core") begin
+      complain($sformatf("unknown second_kind %s", second_kind));
+      verdict();
+    end
+    load_case("reset_bounds");
+    start_resets(16, 16);
+    run_steps(0, 1);
+    wait_steps(1);
+    for (int pass = 0; pass < passes; pass++) begin
+      if (pass > 0)
+        net_shift_ns = 0.29;
+      handshake_length(length);
+      $display("pass %0d: net_in_ready rises after edge %0d of the handshake", pass, length);
+      if (second_kind != "core")
+        for (int second = 5; second <= length + 1; second++)
+          second_reset_trial(second);
+      core_edges = int'($ceil((length + 1) * net_period_ns / period_ns)) + 2;
+      if (second_kind != "network")
+        for (int delay = 0; delay <= core_edges; delay++)
+          core_in_handshake_trial(delay);
+    end
+    finish_run();
+  endtask
+
+  // Power-up as reset_sequence gives it, then a short case
+  task automatic run_power_up();
+    load_case("short");
+    reset_sequence(1'b1);
+    run_steps(0, 1);
+    wait_steps(1);
+    finish_run();
+  endtask
+
+  // Both resets in the order and by the rule of a power-up, while an origin
+  // packet of step s waits at the head for the clear. The packet goes with
+  // the network reset, and the forces of step s + 1 change if it is applied.
+  task automatic run_late_request();
+    load_case("reset_bounds");
+    start_resets(16, 16);
+    run_steps(0, 1);
+    wait_steps(1);
+    for (int s = step_count - 4; s < step_count; s += 2) begin
+      expect_steps(s, s);
+      play_steps(s, s);
+      wait_records(end_record(s));
+      cycles(40);
+      show_reset("both");
+      reset_sequence(1'b0);
+      run_steps(s + 1, s + 1);
+      wait_steps(s + 1);
+    end
+    finish_run();
+  endtask
+
   initial begin : scenario
     wait (settings_done);
     $display("run %s, seed %0d, clk %0.4f ns, net_clk %0.4f ns from %0.3f ns", test, seed,
@@ -949,6 +1274,9 @@
       "sweep":               run_sweep();
       "random_start":        run_random_start();
       "reset_bounds":        run_reset_bounds();
+      "second_reset":        run_second_reset();
+      "power_up":            run_power_up();
+      "late_request":        run_late_request();
       default: begin
         complain($sformatf("unknown test %s", test));
         verdict();
