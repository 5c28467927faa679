source [file join [file dirname [info script]] layout_figures.tcl]
source [file join [file dirname [info script]] report_timing_stage.tcl]

# congestion by band and across the centre line
report_bands grt
report_centre_line grt
report_congestion grt $::global_route_congestion_report

# timing on global routes
report_stage_timing grt [file join $::env(REPORTS_DIR) 5_grt_timing.txt]
