diff --git a/constraints/furling_lwc_full.sdc b/constraints/furling_lwc_full.sdc
index f12e3c8..7f1f5c3 100644
--- a/constraints/furling_lwc_full.sdc
+++ b/constraints/furling_lwc_full.sdc
@@ -1,5 +1,5 @@
-# clocks
-create_clock -name core_pll -period 666.67 [get_ports core_pll]
+# clocks (release 1.7, the 1.6 GHz grade: core_pll at 625 ps)
+create_clock -name core_pll -period 625.0 [get_ports core_pll]
 create_clock -name pclk -period 1000.0 [get_ports pclk]
 create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]
 
@@ -75,7 +75,7 @@ if {[llength $scan_loads]} {
 # each reset is asserted asynchronously and released through a synchronizer on its own clock, so hold is
 # not checked. the assertion is bounded by one period of the fastest clock that the reset reaches, so
 # every synchronizer, and the rate mux for core_rst_n, sees it within a cycle.
-set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 666.0
+set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 625.0
 set_max_delay -ignore_clock_latency -from [get_ports pclk_rst_n] 1000.0
 set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 4000.0
 set_false_path -hold -from [get_ports {core_rst_n pclk_rst_n ring_rst_n}]
@@ -83,12 +83,12 @@ set_false_path -hold -from [get_ports {core_rst_n pclk_rst_n ring_rst_n}]
 # crossings between core_pll, pclk and ring_clk
 # the three have no fixed phase. only synchronizers, Gray pointers and words held stable under a
 # synchronized flag cross, so hold is not checked across. setup is bounded by the shorter period of each
-# pair (666 ps with core_pll, 1000 ps between pclk and ring_clk), so a Gray pointer bit or a qualified word
+# pair (625 ps with core_pll, 1000 ps between pclk and ring_clk), so a Gray pointer bit or a qualified word
 # lands within one cycle of either clock.
-set_max_delay -ignore_clock_latency -from [get_clocks core_pll] -to [get_clocks pclk] 666.0
-set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_pll] 666.0
-set_max_delay -ignore_clock_latency -from [get_clocks core_pll] -to [get_clocks ring_clk] 666.0
-set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_pll] 666.0
+set_max_delay -ignore_clock_latency -from [get_clocks core_pll] -to [get_clocks pclk] 625.0
+set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_pll] 625.0
+set_max_delay -ignore_clock_latency -from [get_clocks core_pll] -to [get_clocks ring_clk] 625.0
+set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_pll] 625.0
 set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks ring_clk] 1000.0
 set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pclk] 1000.0
 set_false_path -hold -from [get_clocks core_pll] -to [get_clocks {pclk ring_clk}]
diff --git a/constraints/furling_lwc_half.sdc b/constraints/furling_lwc_half.sdc
index fed78af..ee43ab5 100644
--- a/constraints/furling_lwc_half.sdc
+++ b/constraints/furling_lwc_half.sdc
@@ -1,5 +1,5 @@
-# clocks
-create_clock -name core_pll -period 666.67 [get_ports core_pll]
+# clocks (release 1.7, the 1.6 GHz grade: core_pll at 625 ps)
+create_clock -name core_pll -period 625.0 [get_ports core_pll]
 create_clock -name pclk -period 2000.0 [get_ports pclk]
 create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]
 
@@ -83,7 +83,7 @@ if {[llength $scan_loads]} {
 # each reset is asserted asynchronously and released through a synchronizer on its own clock, so hold is
 # not checked. the assertion is bounded by one period of the fastest clock that the reset reaches, so
 # every synchronizer, and the rate mux for core_rst_n, sees it within a cycle.
-set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 666.0
+set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 625.0
 set_max_delay -ignore_clock_latency -from [get_ports pclk_rst_n] 2000.0
 set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 4000.0
 set_false_path -hold -from [get_ports {core_rst_n pclk_rst_n ring_rst_n}]
@@ -91,13 +91,13 @@ set_false_path -hold -from [get_ports {core_rst_n pclk_rst_n ring_rst_n}]
 # crossings between the core clocks, pclk and ring_clk
 # the three have no fixed phase. only synchronizers, Gray pointers and words held stable under a
 # synchronized flag cross, so hold is not checked across. setup is bounded by the shorter period of each
-# pair (666 ps with the core clocks, as core_pll runs in both rates, and 2000 ps between pclk and ring_clk),
+# pair (625 ps with the core clocks, as core_pll runs in both rates, and 2000 ps between pclk and ring_clk),
 # so a Gray pointer bit or a qualified word lands within one cycle of either clock.
 set core_clocks [get_clocks {core_pll core_div2}]
-set_max_delay -ignore_clock_latency -from $core_clocks -to [get_clocks pclk] 666.0
-set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $core_clocks 666.0
-set_max_delay -ignore_clock_latency -from $core_clocks -to [get_clocks ring_clk] 666.0
-set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to $core_clocks 666.0
+set_max_delay -ignore_clock_latency -from $core_clocks -to [get_clocks pclk] 625.0
+set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $core_clocks 625.0
+set_max_delay -ignore_clock_latency -from $core_clocks -to [get_clocks ring_clk] 625.0
+set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to $core_clocks 625.0
 set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks ring_clk] 2000.0
 set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pclk] 2000.0
 set_false_path -hold -from $core_clocks -to [get_clocks {pclk ring_clk}]
