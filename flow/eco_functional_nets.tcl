# netlist of the start database, which copied cones may take nets from
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_OUTPUT)
