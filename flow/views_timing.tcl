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

# timer settings of the model
# Sign-off times each input of a gate on its own, also two inputs on one net, so the hook
# makes the model's timer do the same. Timed as switching together, the two inputs of one AO32
# behind sts_txq_depth[2] read its fall 15 ps early and its hold 15 ps pessimistic.
if {[info exists ::env(FLOW_MODEL_HOOK)] && $::env(FLOW_MODEL_HOOK) ne ""} {
  source $::env(FLOW_MODEL_HOOK)
}

write_timing_model -library_name $::env(FLOW_LIBRARY) $::env(FLOW_LIBERTY)
