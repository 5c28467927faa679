source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set mode [string toupper $::env(FLOW_MODE)]
set failed 0

proc result {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $::mode $name"
    return
  }
  incr ::failed
  puts "FAIL $::mode $name: [llength $problems] found"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

# routed wires for the timer
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# constraints that match nothing
# Object queries of the mode's constraints are watched while they are read. A query
# that finds nothing counts, unless it was made with -quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::watched_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set ::clock_tree_built 1
if {[catch {source $::env(FLOW_MODE_SDC)} message]} {
  lappend unmatched "reading the constraints stopped: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::watched_$command ::$command
}
set_propagated_clock [all_clocks]
result "constraints that match nothing" $unmatched

# unconstrained endpoints
# An endpoint that a path delay bounds is constrained. One whose every startpoint is a
# register that this mode's case analysis leaves without a clock is timed in another
# mode: it goes to a list, and the make target fails where no mode times it.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set clockless {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set slack [get_property $pin slack_max]
  if {$slack != "INF" && $slack != ""} {
    continue
  }
  if {[get_property $pin is_port]} {
    set cells [get_fanin -to $pin -startpoints_only -only_cells -flat]
  } else {
    set cells [get_cells -of_objects $pin]
  }
  set unclocked [llength $cells]
  foreach cell $cells {
    set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
    foreach clock_pin $clock_pins {
      if {[llength [get_property $clock_pin clocks]]} {
        set unclocked 0
      }
    }
    if {[llength $clock_pins] == 0} {
      set unclocked 0
    }
  }
  if {$unclocked} {
    lappend clockless $name
  } else {
    lappend unconstrained $name
  }
}
set channel [open $::env(FLOW_CLOCKLESS) w]
foreach name [lsort $clockless] {
  puts $channel $name
}
close $channel
puts "$mode: [llength $clockless] endpoints behind registers that this mode does not clock"
result "unconstrained endpoints" $unconstrained

# negative slack outside the pending list
set pending {}
if {![file exists $::env(FLOW_PENDING)]} {
  utl::error FLW 970 "no pending list $::env(FLOW_PENDING)"
}
if {[file exists $::env(FLOW_PENDING)]} {
  set channel [open $::env(FLOW_PENDING)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}
# Items are named as sign-off names them (setup/MODE/SS, output_hold/MODE/FF and so
# on), so that one row of the pending list covers both.
set negative {}
foreach {check corner kind item_corner} {max slow setup SS max fast setup FF min slow hold SS min fast hold FF} {
  foreach path [find_timing_paths -path_delay $check -scene $corner -group_path_count 1 -endpoint_path_count 1] {
    puts [format "slack: %s %s at %s %.1f ps at %s" $mode $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  set worst {}
  foreach path [find_timing_paths -path_delay $check -scene $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      set item_kind output_$kind
    } elseif {[get_name [get_property $endpoint liberty_port]] in {RESETN SETN}} {
      set item_kind [expr {$kind == "setup" ? "recovery" : "removal"}]
    } else {
      set item_kind $kind
    }
    set item "furling_lwc:slack:$item_kind/$mode/$item_corner"
    if {![dict exists $worst $item] || $slack < [lindex [dict get $worst $item] 0]} {
      dict set worst $item [list $slack [get_full_name $endpoint]]
    }
  }
  dict for {item found} $worst {
    set listed 0
    foreach key $pending {
      if {[string match $key $item] || $key == "furling_lwc:slack"} {
        set listed 1
      }
    }
    if {!$listed} {
      lappend negative [format "%s %.1f ps at %s" $item {*}$found]
    }
  }
}
result "negative slack not in the pending list ([file tail [file dirname $::env(FLOW_PENDING)]]/[file tail $::env(FLOW_PENDING)])" $negative

# the layout itself is checked once, with the flow's mode
if {$mode != "FULL"} {
  puts [expr {$failed ? "checks: failed $failed" : "checks: passed"}]
  exit
}

# macros
# Each is fixed, upright as the floorplan places it, inside the core, on the
# manufacturing grid and clear of every other macro.
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] != "R0"} {
    lappend illegal "$name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend illegal "no macro found"
}
result "illegal macros" $illegal

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} message]} {
    lappend unconnected "$name grid: $message"
  }
}
result "unconnected supplies" $unconnected

# unrouted nets
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {![design_is_routed]} {
  lappend unrouted "design_is_routed finds open nets"
}
result "unrouted nets" $unrouted

# router violations
set violations {}
if {![file exists $::env(FLOW_DRC_REPORT)]} {
  lappend violations "no report of the detailed route at $::env(FLOW_DRC_REPORT)"
} else {
  set channel [open $::env(FLOW_DRC_REPORT)]
  set type ""
  foreach line [split [read $channel] \n] {
    if {[regexp {violation type: (.*)} $line -> type]} {
      continue
    }
    if {[regexp {bbox = (.*)} $line -> box]} {
      lappend violations "$type at $box"
    }
  }
  close $channel
}
result "router violations" $violations

puts [expr {$failed ? "checks: failed $failed" : "checks: passed"}]
