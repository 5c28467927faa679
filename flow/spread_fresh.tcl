source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] report_timing_stage.tcl]
estimate_parasitics -global_routing
report_stage_timing fresh $::env(SPREAD_REPORT)
