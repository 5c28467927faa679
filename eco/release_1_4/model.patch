--- a/model/furling_lwc_model.sv
+++ b/model/furling_lwc_model.sv
@@ -425,6 +425,132 @@
     endfunction
   endclass
 
+  // retrain commits
+  // Cycles are core clock cycles from the commit's cycle 0. A commit with a non-zero RETRAIN mask has
+  // sts_link_up low from RETRAIN_DOWN_CYCLE on. While a width request stands, the commit leaves the restart
+  // to the sequencer: low from RETRAIN_REQUEST_DOWN_CYCLE if a masked lane is awake and the controller is
+  // idle, otherwise no bound. The words read before the restart still leave in order, at most
+  // RETRAIN_IN_FLIGHT of them after the fall, and bus_valid is low from RETRAIN_BUS_QUIET cycles after the
+  // last cycle from cycle 0 on with bus_ready low until the link is up again. The first word taken after that
+  // may skip the lost words, and must then be the first word after a marker.
+
+  localparam int RETRAIN_DOWN_CYCLE = 3;
+  localparam int RETRAIN_REQUEST_DOWN_CYCLE = 4;
+  localparam int RETRAIN_IN_FLIGHT = 8;
+  localparam int RETRAIN_BUS_QUIET = 9;
+
+  class retrain_model;
+    bit following;
+    longint take_cycle;
+    int down_cycle;
+    int late;
+    bit fell;
+    bit rose;
+    bit link_before;
+    bit up_unused;
+    bit skip_earlier;
+    longint last_low;
+    longint fall_cycle;
+    int taken_down;
+    int commits;
+    int errors;
+    string messages[$];
+
+    function new();
+      following = 0;
+      link_before = 0;
+      up_unused = 0;
+      commits = 0;
+      errors = 0;
+    endfunction
+
+    function void error(string message);
+      errors++;
+      messages.push_back(message);
+    endfunction
+
+    // the cycle from which sts_link_up must be low, -1 for none
+    // request: sts_width_req_valid; awake_masked: a masked lane in P0; busy: sts_retrain or sts_quiesce_req
+    function int deadline(bit request, bit awake_masked, bit busy);
+      if (!request)
+        return RETRAIN_DOWN_CYCLE;
+      return (awake_masked && !busy) ? RETRAIN_REQUEST_DOWN_CYCLE : -1;
+    endfunction
+
+    // at the end of cycle 0; sync_cycles is 1 where cycle 0 is found from the ports, for the synchronizer, and
+    // down is the cycle that deadline() gives
+    function void commit(longint cycle, logic [15:0] mask, bit link_up, int sync_cycles = 0,
+                         int down = RETRAIN_DOWN_CYCLE);
+      if (mask == 16'h0000)
+        return;
+      following = 1;
+      commits++;
+      take_cycle = cycle;
+      down_cycle = down;
+      late = sync_cycles;
+      fell = !link_up;
+      rose = 0;
+      skip_earlier = up_unused;
+      last_low = cycle - 1;
+      fall_cycle = fell ? cycle : -1;
+      taken_down = 0;
+    endfunction
+
+    // at the end of every core cycle, with the values of that cycle
+    function void clock(longint cycle, bit link_up, bit bus_valid, bit bus_ready);
+      longint n;
+      if (link_up && !link_before)
+        up_unused = 1;
+      link_before = link_up;
+      if (!following)
+        return;
+      n = cycle - take_cycle;
+      if (!bus_ready)
+        last_low = cycle;
+      if (!fell && !link_up) begin
+        fell = 1;
+        fall_cycle = cycle;
+      end
+      if (!fell && down_cycle >= 0 && n == down_cycle + late)
+        error($sformatf("sts_link_up high in cycle %0d after a retrain commit, want low from cycle %0d", n,
+                        down_cycle));
+      if (!fell && down_cycle < 0 && n > RETRAIN_REQUEST_DOWN_CYCLE + late)
+        following = 0;
+      if (fell && !rose && !link_up && bus_valid) begin
+        if (cycle >= last_low + RETRAIN_BUS_QUIET + late)
+          error($sformatf("bus_valid high with the link down in cycle %0d after a retrain commit, bus_ready last low in cycle %0d",
+                          n, last_low - take_cycle));
+        if (bus_ready)
+          taken_down++;
+        if (bus_ready && taken_down > RETRAIN_IN_FLIGHT)
+          error($sformatf("%0d words taken with the link down after a retrain commit, want at most %0d", taken_down,
+                          RETRAIN_IN_FLIGHT));
+      end
+      if (fell && link_up)
+        rose = 1;
+    endfunction
+
+    // each word taken; skipped: words of the stream were passed over to reach it
+    // A skip on the first word after a link-up that came before cycle 0 belongs to the earlier restart.
+    function void word_taken(bit skipped, bit after_marker);
+      if (following) begin
+        if (skipped && !rose && !skip_earlier)
+          error("words lost before the link came up again after a retrain commit");
+        else if (skipped && !after_marker)
+          error("a word after a retrain commit skips to a word that does not follow a marker");
+        skip_earlier = 0;
+        if (rose)
+          following = 0;
+      end
+      up_unused = 0;
+    endfunction
+
+    // cycles from cycle 0 to the first with sts_link_up low, -1 while it has not fallen
+    function longint fall_after();
+      return fall_cycle < 0 ? -1 : fall_cycle - take_cycle;
+    endfunction
+  endclass
+
   // MARKER_ERR
   // Each AM that a lane takes is judged PUSH_CYCLES pclk cycles after it arrived. The lane's queue is
   // bounded from above by the markers whose next bus word was already delivered, and from below by the
