diff --git a/rtl/deskew_fifo.v b/rtl/deskew_fifo.v
index af2224f..0e0e999 100644
--- a/rtl/deskew_fifo.v
+++ b/rtl/deskew_fifo.v
@@ -35,7 +35,8 @@ module deskew_fifo (
     output reg        head_valid,
     output reg [7:0]  head_seq,
     output reg [2:0]  head_width,
-    output reg        record_arrive
+    output reg        record_arrive,
+    output            record_drop
 );
 
     // write pointer, pclk side
@@ -79,6 +80,9 @@ module deskew_fifo (
     // the gates on the pclk root repeat the lane gate's own enable
     assign lane_open = pclk_lane_en | ~pclk_rst_n;
 
+    // a drop counts only in a cycle in which the lane's own clock runs
+    assign record_drop = record_push & record_full & pclk_lane_en;
+
     always @(posedge clk_pclk_lane) begin
         if (!pclk_rst_n) begin
             record_wptr <= 3'd0;
diff --git a/rtl/furling_lwc.v b/rtl/furling_lwc.v
index eb3d539..15d47e8 100644
--- a/rtl/furling_lwc.v
+++ b/rtl/furling_lwc.v
@@ -112,6 +112,8 @@ module furling_lwc #(
     wire                read_enable;
     wire                hold;
 
+    wire [LANES-1:0]    record_drop;
+
     genvar lane;
     generate
         for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
@@ -179,7 +181,8 @@ module furling_lwc #(
                 .head_valid(lane_head_valid[lane]),
                 .head_seq(lane_head_seq[8*lane +: 8]),
                 .head_width(lane_head_width[3*lane +: 3]),
-                .record_arrive(lane_record_arrive[lane])
+                .record_arrive(lane_record_arrive[lane]),
+                .record_drop(record_drop[lane])
             );
         end
     endgenerate
@@ -190,6 +193,7 @@ module furling_lwc #(
     wire snap_ack_pclk;
     wire [16*LANES-1:0] snap_err_count;
     wire [16*LANES-1:0] snap_idle_count;
+    wire [LANES-1:0]    snap_marker_err;
 
     pclk_snapshot #(
         .LANES(LANES)
@@ -200,12 +204,16 @@ module furling_lwc #(
         .snap_req(snap_req),
         .snap_clear(snap_clear),
         .pclk_lane_en(pclk_lane_en),
+        .pclk_core_rst_n(pclk_core_rst_sync_n),
+        .link_up(running),
+        .record_drop(record_drop),
         .error_count(error_count),
         .idle_count(idle_count),
         .counter_clear(counter_clear),
         .snap_ack_pclk(snap_ack_pclk),
         .snap_err_count(snap_err_count),
-        .snap_idle_count(snap_idle_count)
+        .snap_idle_count(snap_idle_count),
+        .snap_marker_err(snap_marker_err)
     );
 
     // deskew control
@@ -413,6 +421,7 @@ module furling_lwc #(
         .snap_est_idle(snap_est_idle),
         .snap_deskew_err(snap_deskew_err),
         .snap_link_err(snap_link_err),
+        .snap_marker_err({{(16-LANES){1'b0}}, snap_marker_err}),
         .snap_err_count(snap_err_count),
         .snap_idle_count(snap_idle_count)
     );
diff --git a/rtl/pclk_snapshot.v b/rtl/pclk_snapshot.v
index f801208..972caa9 100644
--- a/rtl/pclk_snapshot.v
+++ b/rtl/pclk_snapshot.v
@@ -7,12 +7,16 @@ module pclk_snapshot #(
     input                       snap_req,
     input                       snap_clear,
     input      [LANES-1:0]      pclk_lane_en,
+    input                       pclk_core_rst_n,
+    input                       link_up,
+    input      [LANES-1:0]      record_drop,
     input      [16*LANES-1:0]   error_count,
     input      [16*LANES-1:0]   idle_count,
     output     [LANES-1:0]      counter_clear,
     output reg                  snap_ack_pclk,
     output     [16*LANES-1:0]   snap_err_count,
-    output     [16*LANES-1:0]   snap_idle_count
+    output     [16*LANES-1:0]   snap_idle_count,
+    output     [LANES-1:0]      snap_marker_err
 );
 
     // request from the ring
@@ -43,16 +47,45 @@ module pclk_snapshot #(
         end
     end
 
+    // dropped marker records
+    // Drops are taken only while the link is up and the core domain is out of reset. A core reset
+    // returns the record read pointers to zero, so a queue can read as full until the core side has
+    // caught up, and the reset is seen here first, asynchronously.
+    wire             link_up_pclk;
+    wire [LANES-1:0] marker_drop;
+    reg  [LANES-1:0] marker_err;
+
+    cell_sync #(
+        .WIDTH(1)
+    ) u_link_up_sync (
+        .clk(clk_pclk),
+        .reset_n(pclk_rst_n),
+        .d(link_up),
+        .q(link_up_pclk)
+    );
+
+    assign marker_drop = record_drop & {LANES{link_up_pclk & pclk_core_rst_n}};
+
+    always @(posedge clk_pclk) begin
+        if (!pclk_rst_n) begin
+            marker_err <= {LANES{1'b0}};
+        end else begin
+            marker_err <= (clear_now ? {LANES{1'b0}} : marker_err) | marker_drop;
+        end
+    end
+
     // capture in one cycle, through a gate per lane that is open only then and in reset
     genvar lane;
     generate
         for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
             reg  [15:0] err_held;
             reg  [15:0] idle_held;
+            reg         marker_held;
             wire        clk_snap;
 
             assign snap_err_count[16*lane +: 16] = err_held;
             assign snap_idle_count[16*lane +: 16] = idle_held;
+            assign snap_marker_err[lane] = marker_held;
 
             cell_clock_gate u_snap_gate (
                 .clk(clk_pclk),
@@ -65,9 +98,11 @@ module pclk_snapshot #(
                 if (!pclk_rst_n) begin
                     err_held <= 16'd0;
                     idle_held <= 16'd0;
+                    marker_held <= 1'b0;
                 end else begin
                     err_held <= error_count[16*lane +: 16];
                     idle_held <= idle_count[16*lane +: 16];
+                    marker_held <= marker_err[lane];
                 end
             end
         end
diff --git a/rtl/reg_ring.v b/rtl/reg_ring.v
index 2bae2a3..f5f890b 100644
--- a/rtl/reg_ring.v
+++ b/rtl/reg_ring.v
@@ -24,6 +24,7 @@ module reg_ring #(
     input  [15:0]          snap_est_idle,
     input  [15:0]          snap_deskew_err,
     input  [15:0]          snap_link_err,
+    input  [15:0]          snap_marker_err,
     input  [16*LANES-1:0]  snap_err_count,
     input  [16*LANES-1:0]  snap_idle_count
 );
@@ -49,6 +50,7 @@ module reg_ring #(
     localparam [7:0] ADDR_SNAPSHOT      = 8'h14;
     localparam [7:0] ADDR_DESKEW_ERR    = 8'h15;
     localparam [7:0] ADDR_LINK_ERR      = 8'h16;
+    localparam [7:0] ADDR_MARKER_ERR    = 8'h17;
     localparam [7:0] ADDR_ERR_COUNT     = 8'h20;
     localparam [7:0] ADDR_IDLE_COUNT    = 8'h30;
 
@@ -111,6 +113,7 @@ module reg_ring #(
     wire       snapshot_address = ((address >= ADDR_STATUS) & (address <= ADDR_EST_IDLE)) |
                                   (address == ADDR_DESKEW_ERR) |
                                   (address == ADDR_LINK_ERR) |
+                                  (address == ADDR_MARKER_ERR) |
                                   (((address[7:4] == ADDR_ERR_COUNT[7:4]) | (address[7:4] == ADDR_IDLE_COUNT[7:4])) &
                                    ({1'b0, address[3:0]} < LANES));
     wire       refuse = (commit_busy & is_write & (shadow_address | (address == ADDR_COMMIT))) |
@@ -144,6 +147,7 @@ module reg_ring #(
             ADDR_SNAPSHOT:      read_value = {15'd0, snap_busy};
             ADDR_DESKEW_ERR:    read_value = snap_deskew_err;
             ADDR_LINK_ERR:      read_value = snap_link_err;
+            ADDR_MARKER_ERR:    read_value = snap_marker_err;
             default:            read_value = 16'h0000;
         endcase
         if (counter_address & (frame_address[7:4] == ADDR_ERR_COUNT[7:4])) begin
