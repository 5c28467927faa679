source [file join [file dirname [info script]] report_timing_stage.tcl]

# constraints with the built tree
# The port budgets count from the mean clock arrival, which is known only now, so the
# mode's constraints are read again. The flow's own SDC path is unset at this step.
set ::clock_tree_built 1
source $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_before_repair [file join $::env(REPORTS_DIR) 4_cts_before_repair.txt]

# timing repair
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing cts [file join $::env(REPORTS_DIR) 4_cts_timing.txt]
