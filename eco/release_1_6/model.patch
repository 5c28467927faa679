diff --git a/model/furling_lwc_model.sv b/model/furling_lwc_model.sv
index 7968c4f..2cb116d 100644
--- a/model/furling_lwc_model.sv
+++ b/model/furling_lwc_model.sv
@@ -5,7 +5,8 @@ package furling_lwc_model;
   localparam logic [63:0] SKP_WORD = {8{8'hAA}};
   localparam logic [63:0] IDENTITY_MAP = 64'hFEDC_BA98_7654_3210;
   localparam int HISTORY = 8192;
-  localparam int PHASES = 15;
+  localparam int PHASES = 64;
+  localparam int RESTART_DELAYS = 12;
 
   localparam int KIND_DATA = 0;
   localparam int KIND_SKP = 1;
@@ -260,18 +261,45 @@ package furling_lwc_model;
     return estimate + (delta >>> shift);
   endfunction
 
-  // every tick phase runs side by side, because the accumulator's phase is not
-  // visible at the ports; a reading must match one surviving phase
+  // tick lengths are in 1/256 core_pll cycles, as TICK_LEN holds them
+  localparam int TICK_LEN_RESET = 3840;
+  localparam int TICK_LEN_FLOOR = 1024;
+
+  function automatic int tick_floor(int value);
+    return (value < TICK_LEN_FLOOR) ? TICK_LEN_FLOOR : value;
+  endfunction
+
+  // accumulator values that a length allows, multiples of its largest power-of-two factor up to 256
+  function automatic int tick_phases(int length);
+    int unit;
+    unit = 256;
+    while (length % unit != 0)
+      unit = unit / 2;
+    return length / unit;
+  endfunction
+
+  // The accumulator is not visible at the ports, so each phase is one guess of it, run side by side.
+  // After a core reset, guess h clears the accumulator h core edges after the first edge out of reset,
+  // with no tick before, since the synchronizer and the delay from the tick to the sample that the
+  // estimate takes are not stated. After a commit that changes the length, every surviving guess is
+  // paired with every delay that still fits and restarts that many core edges after cycle 0, and the
+  // delays that fit are kept from one such commit to the next. After a rate change every value that
+  // the length allows is a guess. A reading must match a surviving phase.
   class estimate_model;
     int k_util;
     int k_txq;
     int k_idle;
     longint util;
+    int length;
+    int phases;
+    bit tracked;
     longint txq[PHASES];
     longint idle[PHASES];
     bit txq_known[PHASES];
     bit idle_known[PHASES];
     int accumulator[PHASES];
+    int phase_length[PHASES];
+    longint restart_at[PHASES];
     int run[PHASES];
     bit moved[PHASES];
     bit txq_alive[PHASES];
@@ -281,28 +309,48 @@ package furling_lwc_model;
     int txq_history[HISTORY][PHASES];
     int idle_history[HISTORY][PHASES];
     longint edges;
+    bit delays_open;
+    bit delay_ok[RESTART_DELAYS];
+    int delay_of[PHASES];
+    bit release_pending;
+    longint saved_txq[PHASES];
+    longint saved_idle[PHASES];
+    bit saved_txq_known[PHASES];
+    bit saved_idle_known[PHASES];
+    bit saved_idle_alive[PHASES];
+    int saved_accumulator[PHASES];
+    int saved_length[PHASES];
+    int saved_run[PHASES];
+    bit saved_moved[PHASES];
+    int saved_txq_history[256][PHASES];
+    int saved_idle_history[256][PHASES];
 
     function new();
       edges = 0;
+      delays_open = 0;
+      for (int h = 0; h < RESTART_DELAYS; h++)
+        delay_ok[h] = 1;
       clear();
     endfunction
 
+    // a core reset: estimates zero, EST_K and the length at their reset values, and no tick until each
+    // guess's own restart edge, which the first edge out of reset fixes
     function void clear();
       k_util = 4;
       k_txq = 4;
       k_idle = 4;
       util = 0;
+      length = TICK_LEN_RESET;
+      open_phases();
+      phases = RESTART_DELAYS;
+      release_pending = 1;
       for (int f = 0; f < PHASES; f++) begin
         txq[f] = 0;
         idle[f] = 0;
         txq_known[f] = 1;
         idle_known[f] = 1;
-        accumulator[f] = f;
-        run[f] = 0;
-        moved[f] = 0;
-        txq_alive[f] = 1;
-        idle_alive[f] = 1;
         ticks[f] = 0;
+        accumulator[f] = -(1 << 30);
       end
     endfunction
 
@@ -312,36 +360,177 @@ package furling_lwc_model;
       k_idle = int'(est_k[11:8]);
     endfunction
 
-    // the accumulator's state after a rate change is not stated
-    function void reopen_phases();
+    // the restart delays that the readings since the last restart left
+    function void fold_delays();
+      bit seen[RESTART_DELAYS];
+      if (delays_open) begin
+        for (int h = 0; h < RESTART_DELAYS; h++)
+          seen[h] = 0;
+        for (int f = 0; f < phases; f++)
+          if (txq_alive[f])
+            seen[delay_of[f]] = 1;
+        for (int h = 0; h < RESTART_DELAYS; h++)
+          delay_ok[h] &= seen[h];
+      end
+      delays_open = 0;
+    endfunction
+
+    // every accumulator value of the live length, each phase keeping its estimates
+    // A length with more values than PHASES is followed by one phase whose readings are not judged.
+    function void open_phases();
+      int unit;
+      fold_delays();
+      phases = tick_phases(length);
+      tracked = phases <= PHASES;
+      if (!tracked)
+        phases = 1;
+      unit = length / tick_phases(length);
+      release_pending = 0;
       for (int f = 0; f < PHASES; f++) begin
-        accumulator[f] = f;
+        accumulator[f] = tracked ? f * unit : 0;
+        phase_length[f] = length;
+        restart_at[f] = -1;
+        run[f] = 0;
+        moved[f] = 0;
         txq_alive[f] = 1;
         idle_alive[f] = 1;
+      end
+    endfunction
+
+    // the core cycle in which the live rate changes is not visible at the ports
+    function void reopen_phases();
+      open_phases();
+      for (int f = 0; f < PHASES; f++) begin
         txq_known[f] = 0;
         idle_known[f] = 0;
-        run[f] = 0;
-        moved[f] = 0;
       end
     endfunction
 
+    function void save_phase(int from, int to);
+      saved_txq[to] = txq[from];
+      saved_idle[to] = idle[from];
+      saved_txq_known[to] = txq_known[from];
+      saved_idle_known[to] = idle_known[from];
+      saved_idle_alive[to] = idle_alive[from];
+      saved_accumulator[to] = accumulator[from];
+      saved_length[to] = phase_length[from];
+      saved_run[to] = run[from];
+      saved_moved[to] = moved[from];
+      for (int back = 0; back < 256; back++)
+        if (edges - 1 - back >= 0) begin
+          saved_txq_history[back][to] = txq_history[int'((edges - 1 - back) % HISTORY)][from];
+          saved_idle_history[back][to] = idle_history[int'((edges - 1 - back) % HISTORY)][from];
+        end
+    endfunction
+
+    function void load_phase(int from, int to);
+      txq[to] = saved_txq[from];
+      idle[to] = saved_idle[from];
+      txq_known[to] = saved_txq_known[from];
+      idle_known[to] = saved_idle_known[from];
+      idle_alive[to] = saved_idle_alive[from];
+      accumulator[to] = saved_accumulator[from];
+      phase_length[to] = saved_length[from];
+      run[to] = saved_run[from];
+      moved[to] = saved_moved[from];
+      for (int back = 0; back < 256; back++)
+        if (edges - 1 - back >= 0) begin
+          txq_history[int'((edges - 1 - back) % HISTORY)][to] = saved_txq_history[back][from];
+          idle_history[int'((edges - 1 - back) % HISTORY)][to] = saved_idle_history[back][from];
+        end
+    endfunction
+
+    // a commit that changes the live length, cycle 0 being core edge first_edge
+    // Each surviving phase carries on unchanged until its restart edge. Where the pairs of surviving
+    // phases and delays are more than PHASES, the first phase stands for all of them with its estimates
+    // unknown. Returns 0 when no delay fits every restart so far.
+    function bit restart(longint first_edge, int new_length);
+      int old[$];
+      int delays[$];
+      int slot;
+      bit fits;
+      fold_delays();
+      for (int f = 0; f < phases; f++)
+        if (txq_alive[f])
+          old.push_back(f);
+      if (old.size() == 0)
+        old.push_back(0);
+      for (int h = 0; h < RESTART_DELAYS; h++)
+        if (delay_ok[h])
+          delays.push_back(h);
+      fits = delays.size() > 0;
+      if (!fits)
+        for (int h = 0; h < RESTART_DELAYS; h++) begin
+          delays.push_back(h);
+          delay_ok[h] = 1;
+        end
+      foreach (old[i])
+        save_phase(old[i], i);
+      slot = 0;
+      if (old.size() * delays.size() <= PHASES) begin
+        foreach (old[i])
+          foreach (delays[j]) begin
+            load_phase(i, slot);
+            restart_at[slot] = first_edge + delays[j];
+            delay_of[slot] = delays[j];
+            txq_alive[slot] = 1;
+            if (!tracked) begin
+              txq_known[slot] = 0;
+              idle_known[slot] = 0;
+            end
+            slot++;
+          end
+      end else
+        foreach (delays[j]) begin
+          load_phase(0, slot);
+          restart_at[slot] = first_edge + delays[j];
+          delay_of[slot] = delays[j];
+          txq_alive[slot] = 1;
+          idle_alive[slot] = 1;
+          txq_known[slot] = 0;
+          idle_known[slot] = 0;
+          slot++;
+        end
+      phases = slot;
+      length = new_length;
+      tracked = 1;
+      release_pending = 0;
+      delays_open = 1;
+      return fits;
+    endfunction
+
     function void clock_edge(longint index, bit half, bit moved_now, int depth);
       int slot;
       edges = index;
+      if (release_pending)
+        for (int h = 0; h < RESTART_DELAYS; h++)
+          restart_at[h] = index + h;
+      release_pending = 0;
       util = smooth(util, moved_now ? 1 : 0, k_util);
-      for (int f = 0; f < PHASES; f++) begin
+      for (int f = 0; f < phases; f++) begin
+        bit tick;
         moved[f] |= moved_now;
-        accumulator[f] += half ? 2 : 1;
-        if (accumulator[f] >= 15) begin
-          accumulator[f] -= 15;
+        // in cycle 0 of a length change the accumulator clears and that cycle's tick is dropped
+        if (restart_at[f] >= 0 && restart_at[f] <= index) begin
+          accumulator[f] = 0;
+          phase_length[f] = length;
+          restart_at[f] = -1;
+          tick = 0;
+        end else begin
+          accumulator[f] += half ? 512 : 256;
+          tick = accumulator[f] >= phase_length[f];
+          if (tick)
+            accumulator[f] -= phase_length[f];
+        end
+        if (tick) begin
           ticks[f]++;
           txq[f] = smooth(txq[f], depth, k_txq);
-          if (k_txq == 0)
+          if (k_txq == 0 && tracked)
             txq_known[f] = 1;
           if (moved[f]) begin
             if (run[f] > 0) begin
               idle[f] = smooth(idle[f], run[f], k_idle);
-              if (k_idle == 0)
+              if (k_idle == 0 && tracked)
                 idle_known[f] = 1;
             end
             run[f] = 0;
@@ -352,7 +541,7 @@ package furling_lwc_model;
       end
       slot = int'(edges % HISTORY);
       util_history[slot] = int'(util >>> 8);
-      for (int f = 0; f < PHASES; f++) begin
+      for (int f = 0; f < phases; f++) begin
         txq_history[slot][f] = txq_known[f] ? int'(txq[f] >>> 16) : -1;
         idle_history[slot][f] = idle_known[f] ? int'(idle[f] >>> 16) : -1;
       end
@@ -371,7 +560,7 @@ package furling_lwc_model;
       bit alive[PHASES];
       bit any;
       any = 0;
-      for (int f = 0; f < PHASES; f++) begin
+      for (int f = 0; f < phases; f++) begin
         alive[f] = 0;
         if (which == 0 ? txq_alive[f] : idle_alive[f])
           for (longint e = first; e <= last; e++)
@@ -384,7 +573,7 @@ package furling_lwc_model;
         any |= alive[f];
       end
       if (any)
-        for (int f = 0; f < PHASES; f++)
+        for (int f = 0; f < phases; f++)
           if (which == 0)
             txq_alive[f] = alive[f];
           else
@@ -396,7 +585,7 @@ package furling_lwc_model;
       string text;
       int seen[$];
       text = "";
-      for (int f = 0; f < PHASES; f++)
+      for (int f = 0; f < phases; f++)
         if (which < 0 ? f == 0 : (which == 0 ? txq_alive[f] : idle_alive[f]))
           for (longint e = first; e <= last; e++)
             if (e >= 0 && e > edges - HISTORY && e < edges) begin
@@ -415,11 +604,27 @@ package furling_lwc_model;
     function int phases_alive(int which);
       int n;
       n = 0;
-      for (int f = 0; f < PHASES; f++)
+      for (int f = 0; f < phases; f++)
         n += (which == 0 ? txq_alive[f] : idle_alive[f]) ? 1 : 0;
       return n;
     endfunction
 
+    // restart delays that fit every restart so far
+    function string delays_left();
+      string text;
+      bit seen[RESTART_DELAYS];
+      text = "";
+      for (int h = 0; h < RESTART_DELAYS; h++)
+        seen[h] = !delays_open;
+      for (int f = 0; f < phases && delays_open; f++)
+        if (txq_alive[f])
+          seen[delay_of[f]] = 1;
+      for (int h = 0; h < RESTART_DELAYS; h++)
+        if (delay_ok[h] && seen[h])
+          text = {text, $sformatf(" %0d", h)};
+      return text;
+    endfunction
+
     function int idle_value(int f);
       return int'(idle[f] >>> 16);
     endfunction
