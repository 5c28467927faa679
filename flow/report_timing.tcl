foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db [file join $::env(RESULTS_DIR) 3_place.odb]
read_sdc $::env(FLOW_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set mode $::env(FLOW_MODE)

# setup by capturing clock at the slow corner
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  set ends 0
  foreach pin [all_registers -clock $clock -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack == "INF" || $slack == ""} {
      continue
    }
    incr ends
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts [format "timing: %-5s %-10s WNS %8.1f ps  TNS %10.1f ps  (%d register ends)" $mode $name $worst $total $ends]
}
set worst 1e30
set total 0.0
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack == "INF" || $slack == ""} {
    continue
  }
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
  }
}
puts [format "timing: %-5s %-10s WNS %8.1f ps  TNS %10.1f ps" $mode outputs $worst $total]

# worst paths of each clock
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format short
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -fields {fanout cap slew} -digits 1
}
