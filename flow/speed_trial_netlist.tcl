read_db $::env(CHECK_DATABASE)

# physical cells have no function, as in the own checks' netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
