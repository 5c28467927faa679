set views $::env(FLOW_VIEWS)
set mode $::env(FLOW_VIEWS_MODE)
set corner $::env(CORNERS)
set failures 0
if {[llength $corner] != 1} { error "views load: one corner a session, not '$corner'" }
if {$mode ni {full half shift}} { error "views load: no mode '$mode'" }

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

proc show {lines {most 10}} {
  foreach line [lrange $lines 0 [expr {$most - 1}]] { puts "  $line" }
  if {[llength $lines] > $most} { puts "  ... [expr {[llength $lines] - $most}] more" }
}

# platform
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty $file }

# layout netlist
read_verilog [file join $views furling_lwc.v]
link_design furling_lwc
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "netlist: [llength [get_cells *]] cells, [dict size $ports] ports"

# abstract
read_lef [file join $views furling_lwc.lef]
set master [[ord::get_db] findMaster furling_lwc]
if {$master eq "NULL"} { error "furling_lwc.lef holds no furling_lwc" }
set width [$master getWidth]
set height [$master getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "lef: [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um"

set edges {
  north {bus_* sts_* core_pll core_rst_n}
  south {pipe_* pclk pclk_rst_n}
  west  {ring_* scan_* test_mode}
}
set lef_pins {}
set count {}
set misplaced {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict incr count supply
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns { if {[string match $pattern $name]} { set expected $edge } }
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set sides {}
      if {[$box xMin] == 0} { lappend sides west }
      if {[$box xMax] == $width} { lappend sides east }
      if {[$box yMin] == 0} { lappend sides south }
      if {[$box yMax] == $height} { lappend sides north }
      dict incr count [expr {[llength $sides] ? [lindex $sides 0] : "inside"}]
      if {$expected ni $sides} { lappend misplaced "$name on [expr {[llength $sides] ? $sides : {no edge}}], expected $expected" }
    }
  }
}
puts "lef pin shapes: $count"
if {[llength $misplaced]} {
  fail "lef: [llength $misplaced] pin shapes off their edge"
  show $misplaced
}

set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
puts "lef obstructions: $obstructions"
if {![dict size $obstructions]} { fail "lef: no obstructions" }

proc compare {label expected found} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name], netlist $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} { lappend extra $name }
  }
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail "$label: [llength $missing] ports missing, [llength $extra] extra, [llength $turned] of another direction"
    show [concat $missing $extra $turned]
  }
}
compare lef $ports $lef_pins

# mode constraints
# Every warning while the SDC is read fails the run, since most of them name an object
# that the netlist lacks and whose constraint is then dropped.
set file [file join $views furling_lwc_$mode.sdc]
sta::redirect_string_begin
set status [catch {read_sdc $file} message]
set text [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
set unmatched [lsearch -all -inline -regexp $warnings {not found|no valid objects}]
puts "sdc $mode: [llength $warnings] warnings, [llength $unmatched] unmatched objects"
if {$status} { fail "sdc $mode: $message" }
if {[llength $warnings]} {
  fail "sdc $mode: warnings while reading [file tail $file]"
  show $warnings
}

# parasitics
# They are read after the constraints, since a port load set later is not timed until the
# SPEF is read again.
read_spef [file join $views furling_lwc_$corner.spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set lines [split [string trim $text] "\n"]
set loaded {}
set dangling 0
foreach name [lsearch -all -inline -not -glob $lines {Found*}] {
  set pin [get_pins -quiet [string trim $name]]
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
  if {[llength $pin] && ![llength $loads]} { incr dangling } else { lappend loaded [string trim $name] }
}
puts "spef $corner: [lsearch -all -inline -glob $lines {Found*}], $dangling of them drive no load"
if {[llength $loaded]} {
  fail "spef $corner: [llength $loaded] drivers with loads have no parasitics"
  show $loaded
}

# registers that the clock reaches without a rising edge
# A clock gate that the timer takes as closed passes only the falling edge, which leaves
# every register behind it untimed.
set edgeless {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} continue
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) >= 1e20} { lappend edgeless [get_full_name $pin] }
}
puts "registers clocked without a rising edge: [llength $edgeless]"
if {[llength $edgeless]} {
  fail "$mode $corner: [llength $edgeless] registers clocked without a rising edge"
  show [lsort $edgeless] 5
}

# worst slack
proc worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  format %.1f [get_property [lindex $paths 0] slack]
}
set setup [worst max]
set hold [worst min]
puts [format "%-10s %10s %10s" ${mode}_$corner $setup $hold]
if {"none" in [list $setup $hold]} { fail "$mode $corner: no timed path" }
set stream [open $::env(FLOW_VIEWS_SLACK) w]
puts $stream [format "%-10s %10s %10s" ${mode}_$corner $setup $hold]
close $stream

# timing model of the mode and corner
# It is read last. Its cell has the name of the netlist's top, and once it is loaded the flat
# timing of the output ports changes (sts_core_edge in HALF at TT arrived 26 ps earlier).
if {$mode ne "shift"} {
  set library furling_lwc_${mode}_$corner
  read_liberty [file join $views $library.lib]
  set cell [get_lib_cells -quiet $library/furling_lwc]
  if {![llength $cell]} { fail "$library: no cell furling_lwc" }
  set lib_pins {}
  foreach pin [get_lib_pins -quiet $library/furling_lwc/*] {
    if {[$pin is_bus]} continue
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  compare $library $ports $lib_pins

  set roles {}
  set timed {}
  foreach arcs [lindex [get_timing_edges -of_objects $cell] 0] {
    dict incr roles [$arcs role]
    dict set timed [get_name [$arcs to]] 1
  }
  set outputs_untimed {}
  set inputs_untimed {}
  dict for {name direction} $lib_pins {
    if {[dict exists $timed $name]} continue
    if {$direction eq "output"} { lappend outputs_untimed $name } else { lappend inputs_untimed $name }
  }
  puts "$library: [dict size $lib_pins] pins, arcs $roles"
  puts "  inputs without a check: [llength $inputs_untimed] ([lsort [lrange $inputs_untimed 0 5]] ...)"
  puts "  outputs without an arc: [llength $outputs_untimed]"
  show [lsort $outputs_untimed] 5
}

if {$failures} { error "views load: $failures failures" }
puts "views load $mode $corner: passed"
