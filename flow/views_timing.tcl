source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)
set corner $::env(FLOW_CORNER)

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(FLOW_VIEWS) furling_lwc_$corner.spef]
read_spef [file join $::env(FLOW_VIEWS) furling_lwc_$corner.spef]

# timing model
# The constraints are the flow's mode without its port drivers, because the model would
# count the clock port's driver into every arc.
set ::clock_tree_built 1
source $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name furling_lwc_$corner [file join $::env(FLOW_VIEWS) furling_lwc_$corner.lib]
