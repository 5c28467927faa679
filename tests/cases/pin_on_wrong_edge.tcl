read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# bus_data[0] leaves its slot on the north edge for the west edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {bus_data[0]} -layer M4 -location [list 0 [expr {[$die dy] / (4.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]] \
  -pin_size {0.192 0.024} -force_to_die_boundary
write_def $::env(FLOW_CASE_DEF)
