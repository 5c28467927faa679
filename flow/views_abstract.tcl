source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)

write_abstract_lef [file join $::env(FLOW_VIEWS) furling_lwc.lef]
write_verilog -remove_cells [find_physical_only_masters] [file join $::env(FLOW_VIEWS) furling_lwc.v]
