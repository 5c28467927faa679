source [file join [file dirname [info script]] report_timing_stage.tcl]

# routed timing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
report_stage_timing route [file join $::env(REPORTS_DIR) 6_route_timing.txt]
