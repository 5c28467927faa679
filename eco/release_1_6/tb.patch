diff --git a/tb/furling_lwc_tb.sv b/tb/furling_lwc_tb.sv
index c10989e..b6b4801 100644
--- a/tb/furling_lwc_tb.sv
+++ b/tb/furling_lwc_tb.sv
@@ -15,6 +15,7 @@ module furling_lwc_tb;
   localparam logic [7:0] REG_THR_IDLE = 8'h08;
   localparam logic [7:0] REG_LANE_MAP0 = 8'h09;
   localparam logic [7:0] REG_RETRAIN = 8'h0D;
+  localparam logic [7:0] REG_TICK_LEN = 8'h0E;
   localparam logic [7:0] REG_STATUS = 8'h10;
   localparam logic [7:0] REG_EST_UTIL = 8'h11;
   localparam logic [7:0] REG_EST_TXQ = 8'h12;
@@ -164,11 +165,18 @@ module furling_lwc_tb;
   real pclk_stretch = 0.0;
   real ring_period = 4.0;
 
+  // The sign-off command appends its own +period_ns to every run, and $value$plusargs takes the first
+  // match, so a run's own period wins.
+  int core_mhz = 1500;
+  logic [15:0] tick_setting = 16'(TICK_LEN_RESET);
+
   initial begin
     realtime next_edge;
     real value;
     if ($value$plusargs("period_ns=%f", value))
       core_period = value;
+    core_mhz = 10 * int'(100.0 / core_period);
+    tick_setting = 16'(int'(2.56 * real'(core_mhz)));
     next_edge = 0.25;
     forever begin
       #(next_edge - $realtime);
@@ -203,6 +211,26 @@ module furling_lwc_tb;
   longint pclk_cycles = 0;
   longint ring_cycles = 0;
 
+  // tick length
+  // tick_live is the live length as the bench has committed it, after the floor, in 1/256 core_pll cycles.
+  // After a ring reset the shadow holds the reset value, and at another period the next commit() puts
+  // the setting back first.
+  logic [15:0] tick_shadow = 16'(TICK_LEN_RESET);
+  int tick_live = TICK_LEN_RESET;
+  bit tick_restore = 0;
+
+  // Timer bounds take the tick at the rounded frequency, so that they are exactly release 1.5's at
+  // 0.6667 ns, where the tick is 10.0005 ns. The difference stays under 0.6 ns over 1,024 ticks.
+  function automatic real tick_ns();
+    return real'(tick_live) / 256.0 * 1000.0 / real'(core_mhz);
+  endfunction
+
+  always @(ring_rst_n)
+    if (!ring_rst_n) begin
+      tick_shadow = 16'(TICK_LEN_RESET);
+      tick_restore = tick_setting != 16'(TICK_LEN_RESET);
+    end
+
   // transmitter
 
   stream_model model = new();
@@ -763,7 +791,7 @@ module furling_lwc_tb;
       fail($sformatf("width request for the current width code %0d", code));
     if (code > 4)
       fail($sformatf("width request with invalid code %0d", code));
-    if (req_fall_time >= 0 && $realtime - req_fall_time < 150.0)
+    if (req_fall_time >= 0 && $realtime - req_fall_time < 15.0 * tick_ns())
       fail($sformatf("width request %0.1f ns after the last switch, under 16 ticks", $realtime - req_fall_time));
     if (code > sts_width && code <= 4)
       for (int l = (1 << sts_width); l < (1 << code); l++) begin
@@ -1001,6 +1029,8 @@ module furling_lwc_tb;
     ring_access(1, address, data, value, done, busy);
     if (!done)
       fail($sformatf("write of 0x%04x to 0x%02x refused", data, address));
+    else if (address == REG_TICK_LEN)
+      tick_shadow = data;
   endtask
 
   task automatic reg_read(logic [7:0] address, output logic [15:0] value);
@@ -1020,6 +1050,10 @@ module furling_lwc_tb;
 
   task automatic commit();
     logic [15:0] value;
+    if (tick_restore) begin
+      tick_restore = 0;
+      reg_write(REG_TICK_LEN, tick_setting);
+    end
     reg_write(REG_COMMIT, 16'h0001);
     for (int i = 0; i < 20; i++) begin
       reg_read(REG_COMMIT, value);
@@ -1029,6 +1063,32 @@ module furling_lwc_tb;
     fail("commit still in flight after 20 polls");
   endtask
 
+  // A commit whose length differs from the live one restarts the tick in its cycle 0, the second
+  // core edge after the ring_clk edge that raises the request. The bench never sends such a commit
+  // where it could be refused or lost.
+  bit tick_header_next = 1;
+  logic [15:0] tick_header;
+  bit tick_raise = 0;
+
+  always @(posedge ring_clk) begin
+    if (tick_raise && tick_floor(int'(tick_shadow)) != tick_live) begin
+      tick_live = tick_floor(int'(tick_shadow));
+      event_line($sformatf("tick length %0.4f from core edge %0d", real'(tick_live) / 256.0, core_edges + 2));
+      if (!estimates.restart(core_edges + 2, tick_live))
+        fail("no delay from cycle 0 to the estimate's sample fits every change of the tick length");
+    end
+    tick_raise = 0;
+    if (!ring_rst_n)
+      tick_header_next = 1;
+    else if (ring_in_valid) begin
+      if (tick_header_next)
+        tick_header = ring_in;
+      else if (tick_header == ring_header(0, 1, REG_COMMIT))
+        tick_raise = 1;
+      tick_header_next = !tick_header_next;
+    end
+  end
+
   longint snap_edge_first;
   longint snap_edge_last;
   longint snap_pclk_first;
@@ -1224,6 +1284,7 @@ module furling_lwc_tb;
     core_reset_edge = core_cycles;
     config_live = config_live & 16'hFFFF;
     estimates.clear();
+    tick_live = TICK_LEN_RESET;
   endtask
 
   task automatic pulse_pclk_reset(real hold_ns);
@@ -1255,6 +1316,7 @@ module furling_lwc_tb;
     ring_rst_n = 1;
     core_reset_edge = core_cycles;
     estimates.clear();
+    tick_live = TICK_LEN_RESET;
     wait_ns(10.0);
     pipe_checks = 1;
     wait_ns(20.0);
@@ -1264,6 +1326,17 @@ module furling_lwc_tb;
     if (check_mode != CHECK_STRICT)
       fail("start: first words did not begin at a marker");
     check_mode = CHECK_STRICT;
+    program_tick();
+  endtask
+
+  // the tick for the period; at 1.5 GHz the reset value is the setting and nothing is written
+  task automatic program_tick();
+    $display("core_pll period %0.5f ns, %0d MHz, TICK_LEN 0x%04x", core_period, core_mhz, tick_setting);
+    if (tick_setting == 16'(TICK_LEN_RESET))
+      return;
+    reg_write(REG_TICK_LEN, tick_setting);
+    commit();
+    reg_expect(REG_TICK_LEN, 16'hFFFF, tick_setting, "TICK_LEN after the commit");
   endtask
 
   task automatic finish_bench();
@@ -1450,6 +1523,7 @@ module furling_lwc_tb;
     // ring reset alone
     reg_write(REG_CONFIG, 16'h1E5F);
     reg_write(REG_THR_IDLE, 16'h0777);
+    reg_write(REG_TICK_LEN, 16'h0E80);
     fork
       ring_reset_first_access("ring reset");
       begin
@@ -1461,6 +1535,7 @@ module furling_lwc_tb;
     reg_expect(REG_CONFIG, 16'h1FFF, CONFIG_RESET, "ring reset clears the CONFIG shadow");
     reg_expect(REG_EST_K, 16'h0FFF, 16'h0444, "ring reset clears the EST_K shadow; a write in reset is ignored");
     reg_expect(REG_LANE_MAP0, 16'hFFFF, IDENTITY_MAP[15:0], "ring reset clears the LANE_MAP0 shadow");
+    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h0F00, "ring reset returns the TICK_LEN shadow to 0x0F00");
     reg_expect(REG_SNAPSHOT, 16'h0001, 16'h0000, "ring reset clears the snapshot handshake");
     if (sts_width != 2 || sts_rate != 0 || pipe_rate != 0 || !sts_link_up)
       fail("ring reset changed the live configuration");
@@ -1470,6 +1545,7 @@ module furling_lwc_tb;
 
     // core reset alone
     reg_write(REG_CONFIG, 16'h1E5F);
+    reg_write(REG_TICK_LEN, 16'h1080);
     snapshot(0);
     reg_read(REG_ERR_COUNT, value);
     fork
@@ -1486,6 +1562,8 @@ module furling_lwc_tb;
     if (sts_width != 4 || sts_rate != 1 || pipe_rate != 1)
       fail($sformatf("core reset: width %0d rate %0b, want x16 FULL", sts_width, sts_rate));
     reg_expect(REG_CONFIG, 16'h1FFF, 16'h1E5F, "core reset keeps the CONFIG shadow");
+    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h1080, "core reset keeps the TICK_LEN shadow");
+    reg_write(REG_TICK_LEN, tick_setting);
     wait_ns(500.0);
 
     // all together, each at its minimum length
@@ -1501,6 +1579,7 @@ module furling_lwc_tb;
     join
     config_live = CONFIG_RESET;
     reg_expect(REG_CONFIG, 16'h1FFF, CONFIG_RESET, "all resets clear the CONFIG shadow");
+    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h0F00, "all resets return the TICK_LEN shadow to 0x0F00");
     expect_counters_clear("all resets");
     recover("all resets");
     if (sts_width != 4 || sts_rate != 1)
@@ -1916,7 +1995,7 @@ module furling_lwc_tb;
     // a request that waits only for the hold-off follows the switch 16 ticks later
     force_width(0);
     $display("downshift requested %0.1f ns after the last switch", req_rise_time - last_switch_fall);
-    if (req_rise_time - last_switch_fall > 16.0 * 10.0 + 30.0)
+    if (req_rise_time - last_switch_fall > 17.0 * tick_ns() + 20.0)
       fail($sformatf("width request %0.1f ns after the last switch, over 16 ticks and the next tick",
                      req_rise_time - last_switch_fall));
     wait_ns(300.0);
@@ -1954,12 +2033,13 @@ module furling_lwc_tb;
       force_width(2);
       $display("downshift to x4 requested %0.1f ns after the switch to x8, granted after %0d ns", req_rise_time - last_switch_fall,
                40 + pass);
-      if (req_rise_time - last_switch_fall > 16.0 * 10.0 + 30.0)
+      if (req_rise_time - last_switch_fall > 17.0 * tick_ns() + 20.0)
         fail($sformatf("width request %0.1f ns after the last switch, over 16 ticks and the next tick",
                        req_rise_time - last_switch_fall));
       force_width(4);
     end
     wait_ns(300.0);
+    tick_both_rates();
     finish_bench();
   endtask
 
@@ -2124,6 +2204,7 @@ module furling_lwc_tb;
     for (int i = 0; i < 4; i++)
       reg_expect(REG_LANE_MAP0 + 8'(i), 16'hFFFF, IDENTITY_MAP[16*i +: 16], "LANE_MAP reset");
     reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN reset");
+    reg_expect(REG_TICK_LEN, 16'hFFFF, tick_setting, "TICK_LEN reset, or the setting for the period");
     reg_expect(REG_SNAPSHOT, 16'h0001, 16'h0000, "SNAPSHOT idle");
     reg_expect(REG_STATUS, 16'hFFFF, 16'h0000, "STATUS before any snapshot");
     reg_expect(REG_MARKER_ERR, 16'hFFFF, 16'h0000, "MARKER_ERR before any snapshot");
@@ -2142,9 +2223,9 @@ module furling_lwc_tb;
         reg_write(8'(a), patterns[n]);
         reg_expect(8'(a), (a < 6) ? 16'h01FF : 16'hFFFF, patterns[n], "threshold shadow");
       end
-      for (int a = 9; a <= 13; a++) begin
+      for (int a = 9; a <= 14; a++) begin
         reg_write(8'(a), patterns[n]);
-        reg_expect(8'(a), 16'hFFFF, patterns[n], "map or retrain shadow");
+        reg_expect(8'(a), 16'hFFFF, patterns[n], "map, retrain or tick shadow");
       end
     end
     if (!sts_link_up || sts_width != 4 || sts_retrain || sts_quiesce_req)
@@ -2159,13 +2240,14 @@ module furling_lwc_tb;
     for (int i = 0; i < 4; i++)
       reg_write(REG_LANE_MAP0 + 8'(i), IDENTITY_MAP[16*i +: 16]);
     reg_write(REG_RETRAIN, 16'h0000);
+    reg_write(REG_TICK_LEN, tick_setting);
 
     // unlisted addresses
     for (int n = 0; n < 7; n++) begin
       logic [7:0] address;
       bit done;
       bit busy;
-      address = (n == 0) ? 8'h0E : (n == 1) ? 8'h0F : (n == 2) ? 8'h18 : (n == 3) ? 8'h1F :
+      address = (n == 0) ? 8'h19 : (n == 1) ? 8'h0F : (n == 2) ? 8'h18 : (n == 3) ? 8'h1F :
                 (n == 4) ? 8'h40 : (n == 5) ? 8'h7F : 8'hFF;
       ring_access(1, address, 16'hBEEF, value, done, busy);
       if (!done)
@@ -2356,20 +2438,22 @@ module furling_lwc_tb;
       logic [15:0] value;
       int rises;
       realtime woken;
+      real limit;
       rises = req_rises;
       value = config_live;
       value[11:9] = 3'd4;
       write_config(value);
       woken = $realtime;
-      wait_ns(10240.0 + 400.0);
+      limit = 1024.0 * tick_ns();
+      wait_ns(limit + 400.0);
       if (req_rises != rises)
         fail("width request raised with lane 9 still in electrical idle");
       // the policy may wake the lanes again 16 ticks after the time-out, so the P1 entry is timed
       for (int p = 4; p < LANES; p++)
-        if (p1_since[p] < woken + 10240.0 - 100.0 || p1_since[p] > woken + 10240.0 + 400.0)
+        if (p1_since[p] < woken + limit - 100.0 || p1_since[p] > woken + limit + 400.0)
           fail($sformatf("lane %0d last entered P1 %0.1f ns after the wake, want about 1,024 ticks", p, p1_since[p] - woken));
       for (int p = 4; p < LANES; p++)
-        if (p0_length[p] < 10230.0 || p0_length[p] > 10250.0)
+        if (p0_length[p] < limit - 10.0 || p0_length[p] > limit + 10.0)
           fail($sformatf("lane %0d back in P1 %0.1f ns after it left P1, want 1,024 ticks", p, p0_length[p]));
       snapshot(0);
       reg_read(REG_LINK_ERR, value);
@@ -2382,6 +2466,26 @@ module furling_lwc_tb;
       wait_width(4, 12000.0, "upshift after the wake time-out");
     end
     wait_ns(300.0);
+
+    // throughput at x16 in FULL at this run's period, measured as in workload
+    begin
+      realtime start;
+      longint words_start;
+      real rate;
+      am_period = 240;
+      skp_period = 480;
+      wait_ns(300.0);
+      start = $realtime;
+      words_start = words_total;
+      wait_ns(4000.0);
+      rate = real'(words_total - words_start) * 128.0 / ($realtime - start);
+      $display("throughput at x16 in FULL at %0d MHz: %0.2f bytes/ns", core_mhz, rate);
+      if (rate < 124.8)
+        fail($sformatf("%0.2f bytes/ns at x16 in FULL, under 124.8", rate));
+      am_period = 64;
+      skp_period = 0;
+    end
+    tick_both_rates();
     finish_bench();
   endtask
 
@@ -2415,26 +2519,83 @@ module furling_lwc_tb;
     estimates.set_k(value);
   endtask
 
-  task automatic tick_readings(int count, bit half);
+  // d core cycles hold n ticks of the live length L when |d S - n L| < S, S being 1 in FULL and 2 in HALF
+  // At 15.0 that is a multiple of 15 in FULL and of 15, or 7 or 8 past one, in HALF.
+  function automatic bit tick_apart(int apart, bit half);
+    longint step;
+    longint n;
+    step = half ? 512 : 256;
+    n = (longint'(apart) * step + tick_live / 2) / tick_live;
+    for (longint m = n - 1; m <= n + 1; m++)
+      if (m >= 0 && longint'(apart) * step - m * tick_live < step && m * tick_live - longint'(apart) * step < step)
+        return 1;
+    return 0;
+  endfunction
+
+  // Readings of the queue depth at k = 0 while it counts core edges give the core edge of the last tick.
+  // With fresh clear the spacing runs on from the first reading of the last call. With commit_after a
+  // commit that changes no live setting follows that reading, and must not move the tick.
+  int tick_first = 0;
+
+  task automatic tick_readings(int count, bit half, bit fresh = 1, int commit_after = -1);
     int reading;
-    int first;
     for (int i = 0; i < count; i++) begin
       snapshot(0);
       estimate_read(REG_EST_TXQ, 0, half ? "tick in HALF" : "tick in FULL", reading);
-      if (i == 0)
-        first = reading;
-      else begin
-        int difference;
-        difference = ((reading - first) % 65536 + 65536) % 65536 % 15;
-        if (!half && difference != 0)
-          fail($sformatf("ticks %0d core cycles apart, not a multiple of 15", (reading - first + 65536) % 65536));
-        if (half && difference != 0 && difference != 7 && difference != 8)
-          fail($sformatf("HALF ticks %0d core cycles apart, not in the 8-7 pattern", (reading - first + 65536) % 65536));
-      end
+      if (fresh && i == 0)
+        tick_first = reading;
+      else if (!tick_apart((reading - tick_first + 65536) % 65536, half))
+        fail($sformatf("%s ticks %0d core cycles apart, not a whole number of ticks of %0.4f core_pll cycles",
+                       half ? "HALF" : "FULL", (reading - tick_first + 65536) % 65536, real'(tick_live) / 256.0));
+      if (i == commit_after)
+        commit();
       wait_ns(130.0 + 37.0 * i);
     end
   endtask
 
+  // A SNAPSHOT frame right behind the COMMIT frame raises its request two ring_clk cycles after the
+  // commit's, 12 core cycles at 1.5 GHz, so it is captured before the first tick at a length of 15
+  // cycles or more. Its reading then shows the last tick before the restart and none from the restart.
+  task automatic commit_then_snapshot();
+    logic [15:0] value;
+    bit ok;
+    snap_edge_first = core_edges;
+    snap_pclk_first = pclk_cycles;
+    ring_frames.delete();
+    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_COMMIT)});
+    ring_send_q.push_back({1'b1, 16'h0001});
+    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_SNAPSHOT)});
+    ring_send_q.push_back({1'b1, 16'h0000});
+    ring_wait_frames(2, ok);
+    if (!ok || !ring_frames[0].header[10] || !ring_frames[1].header[10])
+      fail("COMMIT and the SNAPSHOT behind it not both carried out");
+    for (int i = 0; i < 20; i++) begin
+      reg_read(REG_SNAPSHOT, value);
+      if (!value[0])
+        break;
+    end
+    reg_read(REG_COMMIT, value);
+    if (value[0])
+      fail("commit still in flight after the snapshot behind it");
+    snap_edge_last = core_edges;
+    snap_pclk_last = pclk_cycles;
+    markers.snapshot(0, snap_pclk_first, snap_pclk_last);
+  endtask
+
+  // the programmed tick in FULL, then in HALF
+  task automatic tick_both_rates();
+    commit_est_k(16'h0000);
+    depth_mode = 1;
+    wait_ns(100.0);
+    tick_readings(5, 0, 1, 2);
+    $display("%0d tick phases fit the FULL readings at %0d MHz", estimates.phases_alive(0), core_mhz);
+    set_rate(1);
+    wait_ns(100.0);
+    tick_readings(5, 1, 1, 2);
+    $display("%0d tick phases fit the HALF readings at %0d MHz", estimates.phases_alive(0), core_mhz);
+    depth_mode = 0;
+  endtask
+
   task automatic test_estimates();
     int reading;
     random_skew(3);
@@ -2565,6 +2726,78 @@ module furling_lwc_tb;
     estimate_read(REG_EST_UTIL, -1, "utilization idle at k 3", reading);
     if (reading != 0)
       fail($sformatf("EST_UTIL %0d at idle with k 3", reading));
+
+    // a length of 16.0 in HALF, kept through a ring reset
+    tx_budget = -1;
+    commit_est_k(16'h0000);
+    depth_mode = 1;
+    reg_write(REG_TICK_LEN, 16'h1000);
+    commit();
+    wait_ns(100.0);
+    tick_readings(3, 1);
+    pulse_ring_reset(16 * ring_period);
+    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h0F00, "ring reset returns the TICK_LEN shadow to 0x0F00");
+    tick_readings(3, 1, 0);
+
+    // a core reset keeps the shadow and returns the live length to 15.0, read at the reset's k of 4
+    reg_write(REG_TICK_LEN, 16'h03C0);
+    pulse_core_reset(64 * core_period);
+    config_live = CONFIG_RESET;
+    recover("core reset with TICK_LEN 0x03C0 in the shadow");
+    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h03C0, "core reset keeps the TICK_LEN shadow");
+    for (int i = 0; i < 3; i++) begin
+      snapshot(0);
+      estimate_read(REG_EST_TXQ, 0, "queue depth at k 4 after a core reset", reading);
+      wait_ns(150.0 + 37.0 * i);
+    end
+
+    // 3.75 acts as 4.0, a tick in every fourth FULL cycle; 0x0100 is 4.0 as well, so its commit must
+    // not move the tick; then back to 15.0
+    commit_est_k(16'h0000);
+    wait_ns(100.0);
+    tick_readings(3, 0);
+    reg_write(REG_TICK_LEN, 16'h0100);
+    commit();
+    tick_readings(2, 0, 0);
+    reg_write(REG_TICK_LEN, 16'h0F00);
+    commit();
+    wait_ns(100.0);
+    tick_readings(4, 0, 1, 1);
+
+    // every fraction bit set, over about 200 ticks, so that the accumulator takes every fraction; the
+    // snapshot behind the commit shows no tick from the restart
+    reg_write(REG_TICK_LEN, 16'h0EFF);
+    commit_then_snapshot();
+    estimate_read(REG_EST_TXQ, 0, "last tick before a restart", reading);
+    wait_ns(100.0);
+    tick_readings(9, 0);
+    reg_write(REG_TICK_LEN, 16'h0F00);
+    commit();
+
+    // In HALF 0x03C0 and 0x0100 both act as 4.0, so no two ticks fall in consecutive cycles and the
+    // queue-depth estimate at k = 4 takes every sample. The depth is held at 0 while k and the length
+    // change, because the model takes a new k only once the commit is done.
+    depth_mode = 0;
+    depth_value = 16'h0000;
+    set_rate(1);
+    commit_est_k(16'h0000);
+    wait_ns(60.0);
+    commit_est_k(16'h0444);
+    reg_write(REG_TICK_LEN, 16'h03C0);
+    commit();
+    depth_mode = 1;
+    wait_ns(100.0);
+    for (int i = 0; i < 5; i++) begin
+      snapshot(0);
+      estimate_read(REG_EST_TXQ, 0, "queue depth at k 4 in HALF at 4.0", reading);
+      if (i == 2) begin
+        reg_write(REG_TICK_LEN, 16'h0100);
+        commit();
+      end
+      wait_ns(90.0 + 37.0 * i);
+    end
+    depth_mode = 0;
+    $display("restart delays that fit every change of the tick length:%s", estimates.delays_left());
     finish_bench();
   endtask
 
@@ -2644,7 +2877,7 @@ module furling_lwc_tb;
       fail("no clean words after the retrain");
     check_mode = CHECK_STRICT;
     reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN cleared by the commit");
-    if (p1_length[5] < 150.0 || p1_length[5] > 200.0)
+    if (p1_length[5] < 15.0 * tick_ns() || p1_length[5] > 20.0 * tick_ns())
       fail($sformatf("retrained lane held in P1 for %0.1f ns, want 16 ticks", p1_length[5]));
     wait_ns(300.0);
 
@@ -2683,7 +2916,7 @@ module furling_lwc_tb;
     lane_dead[3] = 1;
     reg_write(REG_RETRAIN, 16'h0008);
     commit();
-    wait_ns(10240.0 + 600.0);
+    wait_ns(1024.0 * tick_ns() + 600.0);
     snapshot(0);
     reg_read(REG_LINK_ERR, value);
     if (!value[0])
@@ -2721,7 +2954,7 @@ module furling_lwc_tb;
         end
       join
       recover($sformatf("retrain of lane %0d", lane), 6000.0);
-      if (p1_length[lane] < 150.0 || p1_length[lane] > 200.0)
+      if (p1_length[lane] < 15.0 * tick_ns() || p1_length[lane] > 20.0 * tick_ns())
         fail($sformatf("retrained lane %0d held in P1 for %0.1f ns, want 16 ticks", lane, p1_length[lane]));
     end
     set_rate(0);
@@ -3003,7 +3236,7 @@ module furling_lwc_tb;
     for (int p = 0; p < LANES; p++) begin
       if (sleepers[p] && p1_entries[p] != entries[p] + 1)
         fail($sformatf("%s: retrained lane %0d entered P1 %0d times, want once", what, p, p1_entries[p] - entries[p]));
-      else if (sleepers[p] && (p1_length[p] < 150.0 || p1_length[p] > 200.0))
+      else if (sleepers[p] && (p1_length[p] < 15.0 * tick_ns() || p1_length[p] > 20.0 * tick_ns()))
         fail($sformatf("%s: retrained lane %0d held in P1 for %0.1f ns, want 16 ticks", what, p, p1_length[p]));
       if (idle[p] && (p1_entries[p] != entries[p] || pipe_power_down[2*p +: 2] != 2'b10))
         fail($sformatf("%s: idle lane %0d left P1", what, p));
