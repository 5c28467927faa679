diff --git a/design.json b/design.json
index 2249358..fd8636b 100644
--- a/design.json
+++ b/design.json
@@ -35,8 +35,8 @@
   "bench": {"top": "furling_lwc_tb", "files": ["model/furling_lwc_model.sv", "tb/furling_lwc_tb.sv"], "inc": [], "data": [],
             "seconds": 30, "timescale": "1ns/1ps",
             "plusargs": ["+test=workload", "+test=switch", "+test=resets", "+test=reset_phase +seed=3",
-                         "+test=stall", "+test=osgap", "+test=widths", "+test=map", "+test=ring",
-                         "+test=upshift", "+test=estimates", "+test=errors"]},
+                         "+test=stall", "+test=osgap", "+test=widths +period_ns=0.64516", "+test=map", "+test=ring",
+                         "+test=upshift +period_ns=0.625", "+test=estimates", "+test=errors"]},
   "spec": "doc/interface.rst",
   "model": "model/furling_lwc_model.sv",
   "macros": ["fakeregfile_64x64"],
