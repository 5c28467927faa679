source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)
read_spef $::env(FLOW_SPEF)

# timing model
# The constraints are the mode without its port drivers, because the model would count the
# driver of the clock port into every arc.
set ::clock_tree_built 1
source $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(FLOW_LIBRARY) $::env(FLOW_LIBERTY)
