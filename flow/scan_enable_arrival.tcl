set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SCAN_ENABLE_CORNER)
set process [dict get {slow SS fast FF} $corner]

# one corner per session
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_$process] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

set layout $::env(SCAN_ENABLE_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(SCAN_ENABLE_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# parasitics
# A global-routed database is estimated from its routes. A routed one reads a SPEF when one is
# given, and is extracted with the platform's rules otherwise.
set parasitics $::env(SCAN_ENABLE_PARASITICS)
source $platform/setRC.tcl
if {$parasitics eq "global"} {
  estimate_parasitics -global_routing
} elseif {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SCAN_ENABLE_ROWS).spef
  read_spef $::env(SCAN_ENABLE_ROWS).spef
} else {
  read_spef $parasitics
}

# SHIFT with the enable free
# The mode holds scan_en at 1, which leaves its pins with no arrival. The case is taken off and the
# port is launched at the scan clock's edge, so that each arrival counts from that edge and takes
# in the port's driving cell.
set ::clock_tree_built 1
source $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_en]

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set pins [concat [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "name == SE"] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == SE"]]
set late {}
set early {}
set slews {}
set without 0
foreach pin $pins {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set early_rise [get_property $pin arrival_min_rise]
  set early_fall [get_property $pin arrival_min_fall]
  if {![finite $rise] || ![finite $fall] || ![finite $early_rise] || ![finite $early_fall]} {
    incr without
    continue
  }
  lappend late [list [expr {max($rise, $fall)}] $pin]
  lappend early [expr {min($early_rise, $early_fall)}]
  lappend slews [get_property $pin slew_max]
}
if {![llength $late]} {
  error "scan enable arrival: no SE pin has an arrival"
}

# scan clock at the scan flops, for comparison
set clock_late {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[finite $arrival]} {
    lappend clock_late $arrival
  }
}

set sorted [lsort -real -index 0 $late]
lassign [lindex $sorted 0] first first_pin
lassign [lindex $sorted end] last last_pin
set mean [expr {[tcl::mathop::+ {*}[lmap item $late {lindex $item 0}]] / [llength $late]}]
set earliest [tcl::mathfunc::min {*}$early]
set slew [tcl::mathfunc::max {*}$slews]
puts [format "scan enable arrival: %s %s, %d SE pins, %d without an arrival" $process $layout [llength $late] $without]
puts [format "scan enable arrival: %s late %.1f to %.1f ps, mean %.1f, spread %.1f ps; early from %.1f ps; slew at most %.1f ps" \
  $process $first $last $mean [expr {$last - $first}] $earliest $slew]
puts "scan enable arrival: $process first [get_full_name $first_pin], last [get_full_name $last_pin]"
if {[llength $clock_late]} {
  puts [format "scan enable arrival: %s scan clock at %d scan flops %.1f to %.1f ps" $process [llength $clock_late] \
    [tcl::mathfunc::min {*}$clock_late] [tcl::mathfunc::max {*}$clock_late]]
}
report_checks -from [get_ports scan_en] -through $last_pin -path_delay max -fields {fanout cap slew} -digits 1

# slew limit on the enable
# Every mode holds scan_en constant, so no repair has seen its slews. Violators are counted on the
# cells that the port reaches.
set cone [dict create]
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    dict set cone [string map {\\ {}} [$inst getName]] 1
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
puts $violators
set over 0
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)/[^/\s]+\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> cell] && [dict exists $cone $cell]} {
    incr over
  }
}
puts "scan enable arrival: $process [dict size $cone] cells from the port, $over of their pins over a slew or load limit"
set rows [open $::env(SCAN_ENABLE_ROWS) w]
puts $rows [format "%s %d %.1f %.1f %.1f %.1f %.1f %.1f %d %d" $process [llength $late] $first $last $mean [expr {$last - $first}] $earliest \
  $slew $over $without]
close $rows
puts "scan enable arrival: done"
