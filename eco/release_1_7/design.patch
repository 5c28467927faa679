diff --git a/design.json b/design.json
index fd8636b..49b18ac 100644
--- a/design.json
+++ b/design.json
@@ -22,7 +22,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "core_pll", "period_ns": 0.6667, "target_ns": 0.6667},
+    {"port": "core_pll", "period_ns": 0.625, "target_ns": 0.625},
     {"port": "pclk", "period_ns": 1.0, "target_ns": 1.0},
     {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
     {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
@@ -36,7 +36,7 @@
             "seconds": 30, "timescale": "1ns/1ps",
             "plusargs": ["+test=workload", "+test=switch", "+test=resets", "+test=reset_phase +seed=3",
                          "+test=stall", "+test=osgap", "+test=widths +period_ns=0.64516", "+test=map", "+test=ring",
-                         "+test=upshift +period_ns=0.625", "+test=estimates", "+test=errors"]},
+                         "+test=upshift +period_ns=0.625", "+test=estimates +period_ns=0.6667", "+test=errors"]},
   "spec": "doc/interface.rst",
   "model": "model/furling_lwc_model.sv",
   "macros": ["fakeregfile_64x64"],
