diff --git a/rtl/furling_lwc.v b/rtl/furling_lwc.v
index 15d47e8..c249192 100644
--- a/rtl/furling_lwc.v
+++ b/rtl/furling_lwc.v
@@ -321,7 +321,7 @@ module furling_lwc #(
 
     // link controller and PIPE controls
     wire                commit_req;
-    wire [170:0]        commit_cfg;
+    wire [186:0]        commit_cfg;
     wire                commit_ack;
     wire                snap_ack_core;
     wire [15:0]         snap_status;
diff --git a/rtl/link_ctrl.v b/rtl/link_ctrl.v
index d3ead2b..36a3379 100644
--- a/rtl/link_ctrl.v
+++ b/rtl/link_ctrl.v
@@ -28,7 +28,7 @@ module link_ctrl #(
     output reg                 pipe_cfg_toggle,
 
     input                      commit_req,
-    input      [170:0]         commit_cfg,
+    input      [186:0]         commit_cfg,
     output reg                 commit_ack,
     input                      snap_req,
     input                      snap_clear,
@@ -192,6 +192,7 @@ module link_ctrl #(
     reg [15:0] thr_txq_low;
     reg [15:0] thr_txq_high;
     reg [15:0] thr_idle;
+    reg [15:0] tick_len;
 
     // commit fields
     wire [12:0]        new_config = commit_cfg[12:0];
@@ -203,6 +204,11 @@ module link_ctrl #(
     wire [15:0]        new_thr_idle = commit_cfg[90:75];
     wire [4*LANES-1:0] new_lane_map = commit_cfg[91 +: 4*LANES];
     wire [LANES-1:0]   new_retrain = commit_cfg[155 +: LANES];
+    wire [15:0]        new_tick_len = commit_cfg[186:171];
+
+    // lengths below 4.0 act as 4.0
+    // shorter lengths would give ticks in consecutive HALF cycles, which the queue-depth update cannot take
+    wire [15:0] new_tick_len_used = (new_tick_len[15:10] == 6'd0) ? 16'h0400 : new_tick_len;
 
     wire commit_changes = commit_take & ((new_config[0] != rate_half) | (new_lane_map != lane_map));
     wire commit_retrains = commit_take & (|new_retrain);
@@ -223,6 +229,7 @@ module link_ctrl #(
             thr_txq_low <= 16'h0010;
             thr_txq_high <= 16'h0100;
             thr_idle <= 16'h0100;
+            tick_len <= 16'h0F00;
         end else if (commit_take) begin
             width_max <= new_config[3:1];
             width_down <= new_config[6:4];
@@ -238,6 +245,7 @@ module link_ctrl #(
             thr_txq_low <= new_thr_txq_low;
             thr_txq_high <= new_thr_txq_high;
             thr_idle <= new_thr_idle;
+            tick_len <= new_tick_len_used;
         end
     end
 
@@ -245,10 +253,10 @@ module link_ctrl #(
     always @(posedge clk_core) begin
         if (core_rst_sync_n & $past(core_rst_sync_n)) begin
             assert (({policy_enable, force_enable, force_width, width_max, width_down, lp_enable, util_select_n, txq_select_n,
-                      idle_select_n, thr_util_low, thr_util_high, thr_txq_low, thr_txq_high, thr_idle} ==
+                      idle_select_n, thr_util_low, thr_util_high, thr_txq_low, thr_txq_high, thr_idle, tick_len} ==
                      $past({policy_enable, force_enable, force_width, width_max, width_down, lp_enable, util_select_n,
                             txq_select_n, idle_select_n, thr_util_low, thr_util_high, thr_txq_low, thr_txq_high,
-                            thr_idle})) | $past(commit_take));
+                            thr_idle, tick_len})) | $past(commit_take));
         end
     end
 
@@ -260,24 +268,44 @@ module link_ctrl #(
         end
     end
 
-    // 10 ns tick
-    reg [3:0] tick_accum;
-    reg       tick;
-    wire [4:0] tick_sum = {1'b0, tick_accum} + (rate_half ? 5'd2 : 5'd1);
+    // 10 ns tick, 8 fraction bits
+    // T - L comes from A, S and L through one carry-save stage and one adder beside T, so the compare is its
+    // sign and not a second adder behind the first.
+    reg  [15:0] tick_accum;
+    reg         tick;
+    wire [15:0] tick_step = {6'd0, rate_half, ~rate_half, 8'd0};
+    wire [15:0] tick_sum = tick_accum + tick_step;
+    wire [16:0] tick_save_sum = {1'b0, tick_accum} ^ {1'b1, ~tick_len} ^ {1'b0, tick_step};
+    wire [16:0] tick_save_carry = {(tick_accum & ~tick_len) | (tick_accum & tick_step) | (~tick_len & tick_step), 1'b1};
+    wire [16:0] tick_over = tick_save_sum + tick_save_carry;
+    wire        tick_reached = ~tick_over[16];
+
+    // a commit that changes the length restarts the tick
+    wire tick_restart = commit_take & (new_tick_len_used != tick_len);
 
     always @(posedge clk_core) begin
         if (!core_rst_sync_n) begin
-            tick_accum <= 4'd0;
+            tick_accum <= 16'd0;
+            tick <= 1'b0;
+        end else if (tick_restart) begin
+            tick_accum <= 16'd0;
             tick <= 1'b0;
-        end else if (tick_sum >= 5'd15) begin
-            tick_accum <= tick_sum[3:0] - 4'd15;
+        end else if (tick_reached) begin
+            tick_accum <= tick_over[15:0];
             tick <= 1'b1;
         end else begin
-            tick_accum <= tick_sum[3:0];
+            tick_accum <= tick_sum;
             tick <= 1'b0;
         end
     end
 
+    // the accumulator stays below the live length
+    always @(posedge clk_core) begin
+        if (core_rst_sync_n) begin
+            assert (tick_accum < tick_len);
+        end
+    end
+
     // estimators
     // e + ((x << 16) - e + 2^(k-1)) >>> k is computed as e + ~(e >> k) + (x << (16 - k)) + ~b, where b is
     // set when the k bits below the point exceed 2^(k-1). Each k is held as a one-hot select, stored inverted
diff --git a/rtl/reg_ring.v b/rtl/reg_ring.v
index f5f890b..12e51cb 100644
--- a/rtl/reg_ring.v
+++ b/rtl/reg_ring.v
@@ -10,7 +10,7 @@ module reg_ring #(
     output                 ring_out_valid,
 
     output reg             commit_req,
-    output reg [170:0]     commit_cfg,
+    output reg [186:0]     commit_cfg,
     input                  commit_ack,
 
     output reg             snap_req,
@@ -43,6 +43,7 @@ module reg_ring #(
     localparam [7:0] ADDR_LANE_MAP2     = 8'h0B;
     localparam [7:0] ADDR_LANE_MAP3     = 8'h0C;
     localparam [7:0] ADDR_RETRAIN       = 8'h0D;
+    localparam [7:0] ADDR_TICK_LEN      = 8'h0E;
     localparam [7:0] ADDR_STATUS        = 8'h10;
     localparam [7:0] ADDR_EST_UTIL      = 8'h11;
     localparam [7:0] ADDR_EST_TXQ       = 8'h12;
@@ -75,6 +76,7 @@ module reg_ring #(
     reg [15:0] shadow_thr_idle;
     reg [63:0] shadow_lane_map;
     reg [15:0] shadow_retrain;
+    reg [15:0] shadow_tick_len;
 
     // handshakes
     wire commit_ack_sync;
@@ -109,7 +111,7 @@ module reg_ring #(
     wire       carry_out = header & ~is_done & ~is_busy & (hop_count == 4'd0);
     wire       passing_hop = header & ~is_done & ~is_busy & (hop_count != 4'd0);
 
-    wire       shadow_address = (address >= ADDR_CONFIG) & (address <= ADDR_RETRAIN);
+    wire       shadow_address = (address >= ADDR_CONFIG) & (address <= ADDR_TICK_LEN);
     wire       snapshot_address = ((address >= ADDR_STATUS) & (address <= ADDR_EST_IDLE)) |
                                   (address == ADDR_DESKEW_ERR) |
                                   (address == ADDR_LINK_ERR) |
@@ -140,6 +142,7 @@ module reg_ring #(
             ADDR_LANE_MAP2:     read_value = shadow_lane_map[47:32];
             ADDR_LANE_MAP3:     read_value = shadow_lane_map[63:48];
             ADDR_RETRAIN:       read_value = shadow_retrain;
+            ADDR_TICK_LEN:      read_value = shadow_tick_len;
             ADDR_STATUS:        read_value = snap_status;
             ADDR_EST_UTIL:      read_value = snap_est_util;
             ADDR_EST_TXQ:       read_value = snap_est_txq;
@@ -226,6 +229,7 @@ module reg_ring #(
             shadow_thr_idle <= 16'h0100;
             shadow_lane_map <= 64'hFEDC_BA98_7654_3210;
             shadow_retrain <= 16'h0000;
+            shadow_tick_len <= 16'h0F00;
         end else if (write_data) begin
             case (frame_address)
                 ADDR_CONFIG:        shadow_config <= in_word[12:0];
@@ -240,6 +244,7 @@ module reg_ring #(
                 ADDR_LANE_MAP2:     shadow_lane_map[47:32] <= in_word;
                 ADDR_LANE_MAP3:     shadow_lane_map[63:48] <= in_word;
                 ADDR_RETRAIN:       shadow_retrain <= in_word;
+                ADDR_TICK_LEN:      shadow_tick_len <= in_word;
                 ADDR_COMMIT:        shadow_retrain <= 16'h0000;
                 default:            shadow_retrain <= shadow_retrain;
             endcase
@@ -262,8 +267,8 @@ module reg_ring #(
     // The buffer has no reset, so a ring reset during the handshake leaves what the core may still capture.
     always @(posedge clk_ring) begin
         if (commit_start) begin
-            commit_cfg <= {shadow_retrain, shadow_lane_map, shadow_thr_idle, shadow_thr_txq_high, shadow_thr_txq_low,
-                           shadow_thr_util_high, shadow_thr_util_low, shadow_est_k, shadow_config};
+            commit_cfg <= {shadow_tick_len, shadow_retrain, shadow_lane_map, shadow_thr_idle, shadow_thr_txq_high,
+                           shadow_thr_txq_low, shadow_thr_util_high, shadow_thr_util_low, shadow_est_k, shadow_config};
         end
     end
 
