source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] layout_figures.tcl]
set report_dir $::env(FLOW_REPORT_DIR)
report_bands placed

# early global route
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file [file join $report_dir congestion.rpt]

report_centre_line placed
report_congestion placed [file join $report_dir congestion.rpt]
