set views $::env(FLOW_VIEWS)
set corners $::env(CORNERS)
set modes {full half shift}
set models {full half}
set failures 0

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
set loaded {}
foreach corner $corners {
  set libs($corner) $::env([string toupper $corner]_LIB_FILES)
  foreach file $libs($corner) {
    if {$file ni $loaded} {
      read_liberty $file
      lappend loaded $file
    }
  }
}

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

# timing models
foreach mode $models {
  foreach corner $corners {
    set library furling_lwc_${mode}_$corner
    read_liberty [file join $views $library.lib]
    set cell [get_lib_cells -quiet $library/furling_lwc]
    if {![llength $cell]} {
      fail "$library: no cell furling_lwc"
      continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins $library/furling_lwc/*] {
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
}

# mode constraints
# Every warning while an SDC is read fails the run, since most of them name an object
# that the netlist lacks and whose constraint is then dropped.
foreach mode $modes {
  set file [file join $views furling_lwc_$mode.sdc]
  sta::redirect_string_begin
  set status [catch {read_sdc -mode $mode $file} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
  set unmatched [lsearch -all -inline -regexp $warnings {not found|no valid objects}]
  puts "sdc $mode: [llength $warnings] warnings, [llength $unmatched] unmatched objects"
  if {$status} { fail "sdc $mode: $message" }
  if {[llength $warnings]} {
    fail "sdc $mode: warnings while reading [file tail $file]"
    show $warnings
  }
}

# scenes
foreach corner $corners {
  read_spef -name $corner [file join $views furling_lwc_$corner.spef]
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs($corner) -spef $corner
  }
}
foreach corner $corners {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set text [sta::redirect_string_end]
  set lines [split [string trim $text] "\n"]
  set loaded {}
  set dangling 0
  foreach name [lsearch -all -inline -not -glob $lines {Found*}] {
    set pin [get_pins -quiet [string trim $name]]
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $pin] && ![llength $loads]} { incr dangling } else { lappend loaded [string trim $name] }
  }
  puts "spef $corner: [lsearch -all -inline -glob $lines {Found*}], $dangling of them drive no load"
  if {[llength $loaded]} {
    fail "spef $corner: [llength $loaded] drivers with loads have no parasitics"
    show $loaded
  }
}

proc worst {scene side} {
  set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  format %.1f [get_property [lindex $paths 0] slack]
}

# slack per scene
puts [format "%-10s %10s %10s" scene setup_ps hold_ps]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    puts [format "%-10s %10s %10s" $scene [worst $scene max] [worst $scene min]]
  }
}

if {$failures} { error "views load: $failures failures" }
puts "views load: passed"
