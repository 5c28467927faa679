read_db $::env(POWER_DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
