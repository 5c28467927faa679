--- a/rtl/link_ctrl.v
+++ b/rtl/link_ctrl.v
@@ -715,13 +715,18 @@
     wire retrain_restart = ((seq_state == SEQ_IDLE) & ~change_pending & (|(retrain_pending & awake_lanes))) |
                            ((seq_state == SEQ_RETRAIN_WAKE) & (retrain_done | (tick & (seq_ticks == 11'd1023))));
 
+    // A retrain commit restarts deskew at once, but not while a width request stands, since the restart could
+    // flush the record of a switch marker in flight. The term is low in reset, where the request synchronizer
+    // is held. It is written in the reset branch as well, because its gate follows the reset logic.
+    wire commit_restart = commit_retrains & ~width_state[1];
+
     always @(posedge clk_core) begin
         if (!core_rst_sync_n) begin
             pclk_down_seen <= 1'b1;
-            restart <= 1'b0;
+            restart <= commit_restart;
         end else begin
             pclk_down_seen <= pclk_down_core;
-            restart <= (seq_state == SEQ_APPLY) | retrain_restart | (pclk_down_core != pclk_down_seen) |
+            restart <= (seq_state == SEQ_APPLY) | retrain_restart | commit_restart | (pclk_down_core != pclk_down_seen) |
                        (|lane_overflow);
         end
     end
