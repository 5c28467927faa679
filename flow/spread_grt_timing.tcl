source $::env(SCRIPTS_DIR)/load.tcl
set copy [file tail $::env(FLOW_GRT_COPY)]
load_design $copy.odb $copy.sdc
source [file join [file dirname [info script]] report_timing_stage.tcl]

# timing on global routes, as the next stage reads them
estimate_parasitics -global_routing
report_stage_timing grt [file join $::env(REPORTS_DIR) 5_grt_timing.txt]

# detailed routing only near closure
set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scene fast] 0] slack]
if {$setup < -100 || $hold < -20} {
  utl::error FLW 950 "global route: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, too far from closure to route in detail"
}
