--- a/tb/furling_lwc_tb.sv
+++ b/tb/furling_lwc_tb.sv
@@ -645,6 +645,7 @@
 
   function automatic void accept_word(int i);
     markers.word_delivered(model.words[i].index);
+    retrain_taken(model.words[i], i > 0);
     words_skipped += i;
     last_index = model.words[i].index;
     last_data = model.words[i].data;
@@ -2811,6 +2812,592 @@
     recover("retrain with lane 7 held in electrical idle", 6000.0);
     snapshot(1);
     wait_ns(300.0);
+    retrain_tests();
+    finish_bench();
+  endtask
+
+  // retrain commits
+
+  retrain_model retrains = new();
+  bit retrain_follow = 0;
+  logic [15:0] retrain_mask = '0;
+  longint retrain_cycle = 0;
+  longint commit_cycle = -1;
+  realtime commit_raise = -1.0;
+  int commit_edges = 0;
+  bit ring_in_header_next = 1;
+  logic [15:0] ring_in_header;
+  bit retrain_seen = 0;
+  longint retrain_rise = -1;
+  longint retrain_fall_pclk = -1;
+  longint link_fall_pclk = -1;
+  bit retrain_word_taken = 0;
+  longint retrain_word_marker = -1;
+  bit retrain_word_after = 0;
+  string retrain_what = "";
+
+  // The commit request rises at the ring_clk edge after the one that samples the COMMIT frame's data
+  // word, and cycle 0 begins at the second core clock edge after it.
+  always @(posedge ring_clk) begin
+    if (!ring_rst_n)
+      ring_in_header_next = 1;
+    else if (ring_in_valid) begin
+      if (ring_in_header_next)
+        ring_in_header = ring_in;
+      else if (retrain_follow && ring_in_header == ring_header(0, 1, REG_COMMIT)) begin
+        commit_raise = $realtime + ring_period;
+        commit_edges = 0;
+      end
+      ring_in_header_next = !ring_in_header_next;
+    end
+  end
+
+  always @(posedge core_pll) begin
+    if (sts_core_edge && core_rst_n) begin
+      if (retrain_cycle == commit_cycle) begin
+        retrains.commit(.cycle(commit_cycle), .mask(retrain_mask), .link_up(sts_link_up), .sync_cycles(0),
+                        .down(retrains.deadline(sts_width_req_valid, masked_awake(retrain_mask),
+                                                sts_retrain || sts_quiesce_req)));
+        retrain_seen = sts_retrain;
+      end
+      if (retrains.following) begin
+        if (sts_retrain && !retrain_seen && retrain_rise < 0)
+          retrain_rise = retrain_cycle - commit_cycle;
+        if (!sts_retrain && retrain_seen)
+          retrain_fall_pclk = pclk_cycles;
+        if (!sts_link_up && link_fall_pclk < 0)
+          link_fall_pclk = pclk_cycles;
+        retrain_seen = sts_retrain;
+      end
+      retrains.clock(retrain_cycle, sts_link_up, bus_valid, bus_ready);
+      while (retrains.messages.size() > 0)
+        fail({retrain_what, ": ", retrains.messages.pop_front()});
+      retrain_cycle++;
+      if (commit_raise >= 0.0 && $realtime > commit_raise) begin
+        commit_edges++;
+        if (commit_edges == 2) begin
+          commit_cycle = retrain_cycle;
+          commit_raise = -1.0;
+        end
+      end
+    end
+  end
+
+  function automatic bit masked_awake(logic [15:0] mask);
+    for (int p = 0; p < LANES; p++)
+      if (mask[p] && pipe_power_down[2*p +: 2] == 2'b00)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void retrain_taken(bus_word_t word, bit skipped);
+    if (retrains.following && retrains.rose && !retrain_word_taken) begin
+      retrain_word_taken = 1;
+      retrain_word_marker = word.marker;
+      retrain_word_after = word.after_marker;
+    end
+    retrains.word_taken(skipped, word.after_marker);
+  endfunction
+
+  // first marker that reached every active lane at or after the given pclk cycle
+  function automatic longint marker_after(longint cycle);
+    longint best;
+    best = -1;
+    for (int p = 0; p < LANES; p++)
+      if (lane_active(p, int'(sts_width)))
+        foreach (markers.arrived_at[p][m])
+          if (m < EXTRA_MARKER && markers.arrived_at[p][m] >= cycle && (best < 0 || m < best))
+            best = m;
+    for (longint m = best; best >= 0 && m <= tx_markers; m++) begin
+      bit everywhere;
+      everywhere = 1;
+      for (int p = 0; p < LANES; p++)
+        if (lane_active(p, int'(sts_width)) &&
+            !(markers.arrived_at[p].exists(m) && markers.arrived_at[p][m] >= cycle))
+          everywhere = 0;
+      if (everywhere)
+        return m;
+    end
+    return -1;
+  endfunction
+
+  // Follows one retrain commit from its COMMIT frame to the first word after the link is up again.
+  // sleepers are the masked lanes that must sleep for 16 ticks, and idle the lanes that must stay in P1.
+  // With resumed set, the bus must resume at the first common AM after deskew restarts, which is at the
+  // fall of sts_retrain after a retrain and at the fall of sts_link_up with no lane to retrain.
+  task automatic retrain_commit(string what, logic [15:0] mask, logic [15:0] sleepers, logic [15:0] idle = '0,
+                                bit resumed = 1);
+    longint entries[LANES];
+    logic [15:0] link_err;
+    realtime start;
+    bit early;
+    bit high_at_commit;
+    int retrain_falls;
+    bit retrain_before;
+    longint restart_pclk;
+    longint first_marker;
+    longint last_marker;
+    retrain_what = what;
+    snapshot(0);
+    reg_read(REG_LINK_ERR, link_err);
+    for (int p = 0; p < LANES; p++)
+      entries[p] = p1_entries[p];
+    retrain_mask = mask;
+    retrain_rise = -1;
+    retrain_fall_pclk = -1;
+    link_fall_pclk = -1;
+    retrain_word_taken = 0;
+    retrain_word_marker = -1;
+    commit_cycle = -1;
+    retrain_follow = 1;
+    if (check_mode == CHECK_STRICT)
+      check_mode = CHECK_LOOSE;
+    reg_write(REG_RETRAIN, mask);
+    high_at_commit = sts_retrain;
+    commit();
+    start = $realtime;
+    early = 0;
+    retrain_falls = 0;
+    retrain_before = sts_retrain;
+    while (!(retrains.commits > 0 && !retrains.following && retrain_word_taken) && $realtime < start + 6000.0) begin
+      @(posedge core_pll);
+      if (!sts_core_edge)
+        continue;
+      if (retrains.following && !retrains.rose && !sts_retrain && retrain_before && sleepers != 0)
+        retrain_falls++;
+      retrain_before = sts_retrain;
+      if (retrains.following && retrains.fall_after() < 0 && $realtime > start + 400.0)
+        break;
+      if (retrains.following && retrains.rose && !retrain_word_taken && !early && sleepers != 0) begin
+        for (int p = 0; p < LANES; p++)
+          if (sleepers[p] && (!lane_awake[p] || !lane_am_since_wake[p]))
+            early = 1;
+        if (early || sts_retrain) begin
+          fail($sformatf("%s: link up before the retrained lanes were awake and had sent an AM (sts_retrain %0b)",
+                         what, sts_retrain));
+          early = 1;
+        end
+      end
+    end
+    retrain_follow = 0;
+    if (!retrain_word_taken)
+      fail($sformatf("%s: no word after the link came up again", what));
+    if (retrain_falls > 1)
+      fail($sformatf("%s: sts_retrain fell %0d times before the link came up", what, retrain_falls));
+
+    // the bus resumes at the first common AM after deskew restarts
+    restart_pclk = (sleepers != 0) ? retrain_fall_pclk : link_fall_pclk;
+    first_marker = marker_after(restart_pclk - 12);
+    last_marker = marker_after(restart_pclk + 12);
+    if (resumed && retrain_word_taken && (!retrain_word_after || retrain_word_marker < first_marker ||
+                                          (last_marker >= 0 && retrain_word_marker > last_marker)))
+      fail($sformatf("%s: bus resumed after marker %0d (first word after it %0b), want marker %0d to %0d",
+                     what, retrain_word_marker, retrain_word_after, first_marker, last_marker));
+    $display("%s: sts_link_up low from cycle %0d, sts_retrain high from cycle %0d, %0d words taken with the link down, resumed after marker %0d",
+             what, retrains.fall_after(), retrain_rise, retrains.taken_down, retrain_word_marker);
+    if (sleepers != 0 && !high_at_commit && retrain_rise != 2)
+      fail($sformatf("%s: sts_retrain high from cycle %0d, want cycle 2", what, retrain_rise));
+    if (resumed && sleepers == 0 && retrain_rise >= 0)
+      fail($sformatf("%s: sts_retrain rose with no masked lane to retrain", what));
+
+    for (int p = 0; p < LANES; p++) begin
+      if (sleepers[p] && p1_entries[p] != entries[p] + 1)
+        fail($sformatf("%s: retrained lane %0d entered P1 %0d times, want once", what, p, p1_entries[p] - entries[p]));
+      else if (sleepers[p] && (p1_length[p] < 150.0 || p1_length[p] > 200.0))
+        fail($sformatf("%s: retrained lane %0d held in P1 for %0.1f ns, want 16 ticks", what, p, p1_length[p]));
+      if (idle[p] && (p1_entries[p] != entries[p] || pipe_power_down[2*p +: 2] != 2'b10))
+        fail($sformatf("%s: idle lane %0d left P1", what, p));
+    end
+    reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, {what, ": RETRAIN cleared by the commit"});
+    snapshot(0);
+    reg_expect(REG_LINK_ERR, 16'h0003, link_err, {what, ": LINK_ERR unchanged"});
+  endtask
+
+  task automatic wait_until_request(real timeout_ns, string what);
+    realtime start;
+    start = $realtime;
+    while (!sts_width_req_valid && $realtime < start + timeout_ns)
+      @(posedge core_pll);
+    if (!sts_width_req_valid)
+      fail($sformatf("%s: no width request within %0.0f ns", what, timeout_ns));
+  endtask
+
+  // lanes that entered P1 since the counts were taken
+  function automatic logic [15:0] slept_since(longint entries[LANES]);
+    logic [15:0] lanes;
+    for (int p = 0; p < LANES; p++)
+      lanes[p] = p1_entries[p] != entries[p];
+    return lanes;
+  endfunction
+
+  // the link down from a reset or an error stays down until the retrain ends, with no word offered
+  task automatic retrain_down_until(string what, int lane, real timeout_ns);
+    realtime start;
+    bit ended;
+    start = $realtime;
+    ended = 0;
+    while (sts_link_up && core_rst_n && $realtime < start + 40.0)
+      @(posedge core_pll);
+    if (sts_link_up && core_rst_n)
+      fail($sformatf("%s: link not down 40 ns after the retrain started", what));
+    start = $realtime;
+    while ($realtime < start + timeout_ns) begin
+      @(posedge core_pll);
+      if (!sts_core_edge || !core_rst_n)
+        continue;
+      if (bus_valid && !sts_link_up && $realtime > start + 40.0) begin
+        fail($sformatf("%s: bus_valid high with the link down", what));
+        break;
+      end
+      if (sts_link_up) begin
+        if (!lane_awake[lane] || sts_retrain)
+          fail($sformatf("%s: link up before the retrain ended (sts_retrain %0b)", what, sts_retrain));
+        ended = 1;
+        break;
+      end
+    end
+    if (!ended)
+      fail($sformatf("%s: link not up within %0.0f ns", what, timeout_ns));
+  endtask
+
+  task automatic retrain_tests();
+    longint entries[LANES];
+    logic [15:0] value;
+    for (int half = 0; half < 2; half++) begin
+      string rate;
+      rate = half ? "HALF" : "FULL";
+      if (half)
+        set_rate(1);
+      check_mode = CHECK_STRICT;
+      ready_mode = 2;
+      wait_ns(200.0);
+
+      // every masked lane awake
+      retrain_commit({rate, " lane 6"}, 16'h0040, 16'h0040);
+      recover({rate, " lane 6"});
+      ready_mode = 0;
+      if (half) begin
+        reg_write(REG_THR_IDLE, 16'h0000);
+        write_config(config_live | 16'h1000);
+        wait_ns(60.0);
+      end
+      retrain_commit({rate, " lanes 0 and 15, bus_ready high"}, 16'h8001, 16'h8001);
+      recover({rate, " lanes 0 and 15"});
+      if (half) begin
+        if (!sts_lp_req)
+          fail("HALF lanes 0 and 15: sts_lp_req fell");
+        write_config(config_live & ~16'h1000);
+        reg_write(REG_THR_IDLE, 16'h0100);
+      end
+
+      // again in the first retrain's sleep (FULL) or wake (HALF)
+      ready_mode = 2;
+      reg_write(REG_RETRAIN, 16'h0040);
+      commit();
+      if (half)
+        while (sts_retrain && pipe_power_down[13:12] != 2'b00)
+          @(posedge pclk);
+      retrain_commit(half ? "HALF lane 7 in lane 6's wake" : "FULL lane 6 in its own sleep",
+                     half ? 16'h0080 : 16'h0040, half ? 16'h0080 : 16'h0040);
+      recover({rate, " a commit in a retrain"});
+
+      // masked lanes not awake
+      ready_mode = 0;
+      force_width(2);
+      ready_mode = 2;
+      wait_ns(200.0);
+      retrain_commit({rate, " idled lane 8 at x4"}, 16'h0100, 16'h0000, 16'hFFF0);
+      recover({rate, " idled lane 8"});
+      retrain_commit({rate, " lane 1 and idled lane 9 at x4"}, 16'h0202, 16'h0002, 16'hFFF0);
+      recover({rate, " lane 1 and idled lane 9"});
+
+      // a wake for x16 under way, held by lane 15 in electrical idle
+      ready_mode = 0;
+      lane_dead[15] = 1;
+      value = config_live;
+      value[11:9] = 3'd4;
+      write_config(value);
+      wait_ns(40.0);
+      for (int p = 0; p < LANES; p++)
+        entries[p] = p1_entries[p];
+      retrain_commit({rate, " woken lane 8 in a wake for x16"}, 16'h0100, 16'h0000);
+      if (slept_since(entries) != 16'hFFF0)
+        fail($sformatf("%s woken lane 8: lanes 0x%04x back in P1, want the woken lanes 0xFFF0", rate,
+                       slept_since(entries)));
+      lane_dead[15] = 0;
+      wait_width(4, 12000.0, {rate, " upshift after the wake was ended"});
+      recover({rate, " upshift after the wake was ended"});
+
+      // a rate change in the same commit
+      ready_mode = 2;
+      for (int p = 0; p < LANES; p++)
+        entries[p] = p1_entries[p];
+      value = config_live;
+      value[0] = !half;
+      reg_write(REG_CONFIG, value);
+      fork
+        retrain_commit({rate, " lane 0 with a rate change"}, 16'h0001, 16'h0000, 16'h0000, 0);
+        begin
+          realtime start;
+          start = $realtime;
+          while (!sts_quiesce_req && $realtime < start + 1000.0)
+            @(posedge core_pll);
+          while (sts_quiesce_req && $realtime < start + 4000.0)
+            @(posedge core_pll);
+          while (!sts_retrain && $realtime < start + 4500.0)
+            @(posedge core_pll);
+          if (!sts_retrain)
+            fail($sformatf("%s lane 0 with a rate change: no retrain within 500 ns of the change", rate));
+          check_mode = CHECK_LOOSE;
+        end
+      join
+      config_live = value;
+      estimates.reopen_phases();
+      if (sts_retrain || !sts_link_up)
+        retrain_down_until({rate, " lane 0 after the rate change"}, 0, 3000.0);
+      recover({rate, " lane 0 after the rate change"});
+      if (sts_rate != half || pipe_rate != half)
+        fail($sformatf("%s lane 0 with a rate change: sts_rate %0b pipe_rate %0b", rate, sts_rate, pipe_rate));
+      if (slept_since(entries) != 16'h0001 || p1_entries[0] != entries[0] + 1)
+        fail($sformatf("%s lane 0 with a rate change: lanes 0x%04x entered P1, want lane 0 once", rate,
+                       slept_since(entries)));
+      if (!half)
+        set_rate(0);
+      ready_mode = 0;
+    end
+
+    // a lane-map change in the same commit
+    ready_mode = 2;
+    for (int p = 0; p < LANES; p++)
+      entries[p] = p1_entries[p];
+    for (int i = 0; i < 4; i++)
+      reg_write(REG_LANE_MAP0 + 8'(i), REVERSED_MAP[16*i +: 16]);
+    map_next = REVERSED_MAP;
+    model_map_next = REVERSED_MAP;
+    map_pending = 1;
+    fork
+      retrain_commit("FULL lane 0 with a map change", 16'h0001, 16'h0000, 16'h0000, 0);
+      begin
+        realtime start;
+        start = $realtime;
+        while (!sts_quiesce_req && $realtime < start + 1000.0)
+          @(posedge core_pll);
+        while (sts_quiesce_req && $realtime < start + 4000.0)
+          @(posedge core_pll);
+        while (!sts_retrain && $realtime < start + 4500.0)
+          @(posedge core_pll);
+        if (!sts_retrain)
+          fail("FULL lane 0 with a map change: no retrain within 500 ns of the change");
+        check_mode = CHECK_LOOSE;
+      end
+    join
+    if (sts_retrain || !sts_link_up)
+      retrain_down_until("FULL lane 0 after the map change", 0, 3000.0);
+    recover("FULL lane 0 after the map change");
+    if (map_pending)
+      fail("FULL lane 0 with a map change: the transmitter never paused");
+    if (slept_since(entries) != 16'h0001 || p1_entries[0] != entries[0] + 1)
+      fail($sformatf("FULL lane 0 with a map change: lanes 0x%04x entered P1, want lane 0 once", slept_since(entries)));
+    ready_mode = 0;
+    set_map(IDENTITY_MAP);
+
+    // a request for x8 standing, which the partner grants only after the retrain
+    partner_mute = 1;
+    value = config_live;
+    value[7] = 1;
+    value[8] = 1;
+    value[11:9] = 3'd3;
+    write_config(value);
+    wait_until_request(400.0, "request for x8");
+    ready_mode = 2;
+    retrain_commit("FULL lane 2 with a request for x8 standing", 16'h0004, 16'h0004);
+    if (retrains.fall_after() != RETRAIN_REQUEST_DOWN_CYCLE)
+      fail($sformatf("FULL lane 2 with a request standing: sts_link_up low from cycle %0d, want cycle %0d as the sequencer gives",
+                     retrains.fall_after(), RETRAIN_REQUEST_DOWN_CYCLE));
+    if (!sts_width_req_valid || sts_width != 4)
+      fail($sformatf("FULL lane 2 with a request standing: request %0b width code %0d after the retrain",
+                     sts_width_req_valid, sts_width));
+    partner_mute = 0;
+    grant_expected = 3;
+    tx_grant = 3;
+    wait_width(3, 12000.0, "switch to x8 granted after the retrain");
+
+    // a request for x4 standing and a mask of an idled lane: the link stays up and loses nothing
+    begin
+      int drops;
+      partner_mute = 1;
+      value[11:9] = 3'd2;
+      write_config(value);
+      wait_until_request(400.0, "request for x4 after the hold-off");
+      check_mode = CHECK_STRICT;
+      drops = link_drops;
+      for (int p = 0; p < LANES; p++)
+        entries[p] = p1_entries[p];
+      reg_write(REG_RETRAIN, 16'h0100);
+      commit();
+      wait_ns(300.0);
+      if (!sts_width_req_valid || link_drops != drops || !sts_link_up || slept_since(entries) != 0 ||
+          pipe_power_down[17:16] != 2'b10)
+        fail($sformatf("FULL idled lane 8 with a request standing: request %0b, %0d link drops, lanes 0x%04x entered P1",
+                       sts_width_req_valid, link_drops - drops, slept_since(entries)));
+      reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN cleared by a commit with a request standing");
+      partner_mute = 0;
+      grant_expected = 2;
+      tx_grant = 2;
+      wait_width(2, 12000.0, "switch to x4 granted after the commit");
+    end
+    ready_mode = 0;
+    force_width(4);
+
+    // a lane out of step as the commit is taken
+    // A damaged AM on lane 3 takes the link down a fixed time after the pclk edge that sends it, and the
+    // COMMIT frame enters the ring a fixed time after the RETRAIN frame, so both are measured first. The
+    // tries move that fall over four cycles up to the commit's own fall in cycle 3, so that the lane
+    // fault restarts deskew up to two cycles before the commit's restart in cycle 1 or with it.
+    ready_mode = 0;
+    snapshot(1);
+    begin
+      realtime sent;
+      real latency;
+      real frame_gap;
+      check_mode = CHECK_LOOSE;
+      @(posedge pclk);
+      sent = $realtime;
+      flip_lane = 3;
+      flip_bit = 8 * 6 + 4;
+      tx_need_am = 1;
+      while (sts_link_up && $realtime < sent + 200.0)
+        @(posedge core_pll);
+      latency = $realtime - sent;
+      recover("FULL damaged AM on lane 3");
+      fork
+        begin
+          reg_write(REG_THR_IDLE, 16'h0100);
+          reg_write(REG_THR_IDLE, 16'h0100);
+        end
+        begin
+          realtime first;
+          first = -1.0;
+          frame_gap = 0.0;
+          repeat (40) begin
+            @(posedge ring_clk);
+            #0.3;
+            if (ring_in_valid && ring_in == ring_header(0, 1, REG_THR_IDLE)) begin
+              if (first < 0.0)
+                first = $realtime;
+              else if (frame_gap == 0.0)
+                frame_gap = $realtime - first;
+            end
+          end
+        end
+      join
+      for (int i = 0; i < 4; i++) begin
+        fork
+          retrain_commit($sformatf("FULL lane 5 with lane 3 out of step, try %0d", i), 16'h0020, 16'h0020);
+          begin
+            realtime start;
+            realtime target;
+            start = $realtime;
+            do begin
+              @(posedge ring_clk);
+              #0.3;
+            end while (!(ring_in_valid && ring_in == ring_header(0, 1, REG_RETRAIN)) && $realtime < start + 1000.0);
+            // cycle 0 begins two core edges after the raising edge, 3 ring_clk cycles after the COMMIT header
+            target = $realtime - 0.3 + frame_gap + 3.0 * ring_period + 0.46 + core_period * (3.0 + 1.5 * real'(i)) - latency;
+            while ($realtime < target - 0.5)
+              @(posedge pclk);
+            flip_lane = 3;
+            flip_bit = 8 * 6 + 4;
+            tx_need_am = 1;
+          end
+        join
+        recover("FULL lane 5 with lane 3 out of step");
+      end
+    end
+    snapshot(0);
+    reg_expect(REG_DESKEW_ERR, 16'hFFFF, 16'h0000, "a lane out of step at a retrain commit is no overflow");
+
+    // a pclk reset in the sleep
+    for (int p = 0; p < LANES; p++)
+      entries[p] = p1_entries[p];
+    fork
+      retrain_commit("FULL lane 2 with a pclk reset in its sleep", 16'h0004, 16'h0004, 16'h0000, 0);
+      begin
+        while (p1_entries[2] == entries[2])
+          @(posedge pclk);
+        wait_ns(40.0);
+        pulse_pclk_reset(32 * pclk_period);
+      end
+    join
+    recover("FULL lane 2 with a pclk reset");
+
+    // a commit sent during a core reset is taken after it
+    ready_mode = 0;
+    for (int p = 0; p < LANES; p++)
+      entries[p] = p1_entries[p];
+    reg_write(REG_RETRAIN, 16'h0010);
+    fork
+      pulse_core_reset(64 * core_period);
+      begin
+        wait_ns(8.0);
+        commit();
+      end
+    join
+    config_live = CONFIG_RESET;
+    retrain_down_until("FULL lane 4 committed in a core reset", 4, 3000.0);
+    if (slept_since(entries) != 16'h0010 || p1_entries[4] != entries[4] + 1)
+      fail($sformatf("FULL lane 4 committed in a core reset: lanes 0x%04x entered P1, want lane 4 once",
+                     slept_since(entries)));
+    reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN cleared by a commit taken after a core reset");
+    recover("FULL lane 4 committed in a core reset");
+
+    // a ring reset behind the COMMIT frame: the commit is taken whole or not at all
+    // The reset is asserted 1.0 and 3.7 ns after the edge that samples the data word, and 0.3 and 3.7 ns
+    // after the edge that raises the request. The request register clears only at a ring_clk edge, so
+    // a reset after the raising edge is later than the synchronizer and must leave the commit whole.
+    for (int i = 0; i < 4; i++) begin
+      bit taken;
+      int drops;
+      realtime start;
+      for (int p = 0; p < LANES; p++)
+        entries[p] = p1_entries[p];
+      drops = link_drops;
+      reg_write(REG_RETRAIN, 16'h0800);
+      check_mode = CHECK_LOOSE;
+      @(posedge ring_clk);
+      ring_send_q.push_back({1'b1, ring_header(0, 1, REG_COMMIT)});
+      ring_send_q.push_back({1'b1, 16'h0001});
+      repeat ((i < 2) ? 2 : 3) @(posedge ring_clk);
+      wait_ns((i == 0 || i == 2) ? ((i == 0) ? 1.0 : 0.3) : 3.7);
+      pulse_ring_reset(16 * ring_period);
+      start = $realtime;
+      while ($realtime < start + 400.0 && slept_since(entries) == 0)
+        @(posedge pclk);
+      taken = slept_since(entries) != 0;
+      if (taken)
+        $display("FULL lane 11 with ring reset %0d behind the COMMIT frame: commit taken", i);
+      else
+        $display("FULL lane 11 with ring reset %0d behind the COMMIT frame: commit lost", i);
+      if (taken) begin
+        if (slept_since(entries) != 16'h0800)
+          fail($sformatf("ring reset in a commit: lanes 0x%04x entered P1, want lane 11", slept_since(entries)));
+        retrain_down_until("FULL lane 11 with a ring reset", 11, 3000.0);
+        recover("FULL lane 11 with a ring reset");
+      end else begin
+        check_mode = CHECK_STRICT;
+        if (link_drops != drops || !sts_link_up)
+          fail("ring reset in a commit: the link went down for a commit that was lost");
+        wait_words(16, 2000.0, "ring reset in a commit");
+      end
+      reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN reads 0 after a ring reset");
+    end
+    wait_ns(300.0);
+  endtask
+
+  task automatic test_retrain();
+    random_skew(3);
+    start_bench();
+    retrain_tests();
     finish_bench();
   endtask
 
@@ -2844,6 +3431,7 @@
       "upshift": test_upshift();
       "estimates": test_estimates();
       "errors": test_errors();
+      "retrain": test_retrain();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
