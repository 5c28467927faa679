read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# physical cells have no function and no timing view
set physical {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

# the equivalence copy has no scan outputs, which the RTL ties low and the layout stitches
# from release 1.6 the port nets are dont_touch, which bars removing their ports
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST_NO_SCAN)
