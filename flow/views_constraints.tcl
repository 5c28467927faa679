source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(FLOW_VIEWS) furling_lwc_$corner.spef]
}

# Port budgets are written against the register nearest the mean clock arrival of the
# routed tree.
set ::clock_tree_built 1
source $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc [file join $::env(FLOW_VIEWS) furling_lwc_$::env(FLOW_MODE).sdc]
