source $::env(SCRIPTS_DIR)/load.tcl

# libraries and routed design
foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db [file join $::env(RESULTS_DIR) $::env(FLOW_RECOVER_FROM)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# every mode at both corners
foreach {mode sdc} $::env(FLOW_ECO_SDC) {
  set mode [string toupper $mode]
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
foreach {mode sdc} $::env(FLOW_ECO_SDC) {
  set_mode [string toupper $mode]
  source $sdc
  set_propagated_clock [all_clocks]
}

proc recover_slacks {stage} {
  set slacks {}
  foreach scene [sta::scenes] {
    foreach check {max min} {
      set paths [find_timing_paths -path_delay $check -scenes [$scene name] -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts [format "recover: %-6s %-11s %-5s %8.1f ps at %s" $stage [$scene name] [expr {$check == "max" ? "setup" : "hold"}] \
        $slack [get_full_name [get_property $path endpoint]]]
      dict set slacks "[$scene name] $check" $slack
    }
  }
  return $slacks
}
set start [clock seconds]
set slacks_before [recover_slacks before]

# routing rounds
# Only new and resized cells may move, so the routed wires of the rest stay valid. A cell that
# only changed threshold voltage has the same pins as before, so its wires stay too.
proc cell_footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}

proc bare_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

proc round_open {block} {
  set locked {}
  set places {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  return [list $locked $places [llength [$block getInsts]]]
}

proc round_close {block state stage} {
  lassign $state locked places cells_before
  # A cell that takes back its larger master may overlap a cell placed since, so it may move.
  foreach inst $locked {
    if {[lindex [dict get $places [$inst getName]] 1] != [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  # The repair also moves cells, and one may then overlap a cell that took back its old master.
  if {$::env(FLOW_RECOVER_VERSION) >= 2} {
    set moved 0
    foreach inst $locked {
      if {[lindex [dict get $places [$inst getName]] 0] != [$inst getLocation]} {
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
    puts "recover: $stage: $moved cells moved"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set changed 0
  set swapped 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] location old_master
      if {$location == [$inst getLocation] && $old_master == $master} {
        continue
      }
      if {$location == [$inst getLocation] && [cell_footprint $old_master] == [cell_footprint $master]} {
        incr swapped
        continue
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$::env(FLOW_RECOVER_VERSION) < 2} {
    puts "recover: $stage: $cells_before cells before, [expr {[llength [$block getInsts]] - $cells_before}] added,\
      $swapped with threshold voltage alone changed, $changed new, moved or resized, [dict size $nets] nets routed again"
    global_route -end_incremental
  } else {
    # The incremental session takes the wires off every net of a cell whose master differs at its
    # end, though the flavours of a cell have the same pins. Cells that changed threshold voltage
    # alone therefore hold their old master while the session ends and keep their wires.
    set swaps {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $places $name]} {
        continue
      }
      lassign [dict get $places $name] location old_master
      set master [[$inst getMaster] getName]
      if {$location == [$inst getLocation] && $old_master != $master && [cell_footprint $old_master] == [cell_footprint $master]} {
        lappend swaps $inst $master
        $inst swapMaster [[ord::get_db] findMaster $old_master]
      }
    }
    global_route -end_incremental
    foreach {inst master} $swaps {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }

    # nets left without wires
    # The repair takes the wires off the nets that it changes, also where it takes the change back.
    set bare 0
    foreach net [bare_nets $block] {
      if {![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr bare
      }
    }
    puts "recover: $stage: $cells_before cells before, [expr {[llength [$block getInsts]] - $cells_before}] added,\
      $swapped with threshold voltage alone changed, $changed new, moved or resized,\
      [expr {[dict size $nets] - $bare}] nets of these and $bare other nets without wires routed again"
  }
  if {![dict size $nets]} {
    return 0
  }
  set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if {$::env(FLOW_RECOVER_VERSION) >= 2} {
    puts "recover: $stage: [llength [bare_nets $block]] nets without wires after routing"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  return [dict size $nets]
}

proc repair_hold {setup_margin} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose \
    {*}[expr {[info exists ::env(FLOW_HOLD_REPAIR_ARGS)] ? $::env(FLOW_HOLD_REPAIR_ARGS) : ""}]
}

# recovery
remove_fillers
set state [round_open $block]
source [file join [file dirname [info script]] recover_cells.tcl]
repair_hold $recover_setup
round_close $block $state recovery
recover_slacks routed

# checks on the new routes
# Changes are taken back on paths that the new routes leave under the guarded setup margin,
# and ends that they leave under the hold margin are repaired, until a round changes nothing.
# A round that routes anything is followed by another, so the last routes are checked too.
proc check_rounds {block label masters floors setup} {
  set rounds [expr {$::env(FLOW_RECOVER_VERSION) >= 2 ? 6 : 3}]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$::env(FLOW_RECOVER_VERSION) >= 2} {
      # A second extraction of the same wires read hold up to 0.3 ps lower at some ends than the
      # one just after the route, so each round starts from a fresh one, as the last check does.
      extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    }
    set state [round_open $block]
    recover_undo $block $masters $floors
    repair_hold $setup
    if {![round_close $block $state "$label $round"]} {
      break
    }
    recover_slacks "$label $round"
  }
}
check_rounds $block check $recover_masters $recover_floors $recover_setup

# slew after the hold repair
# From release 1.7. The hold repair took a BUFx2 on a 26 um net to HB1xp67, whose load then read
# 344 ps here and 326 ps in sign-off against the 320 ps limit. If a pin is over the limit, a
# round of its own repairs slew with the routed repair's margin of a fifth and hold after it, and
# the stage stops if a pin is still over.
proc recover_slew_pins {fraction} {
  set limit [sta::max_slew_check_limit]
  set over {}
  foreach pin [get_pins -of_objects [get_cells *]] {
    set slew [get_property $pin slew_max]
    if {$slew != "INF" && $slew > $fraction * $limit} {
      lappend over $pin
    }
  }
  return $over
}
if {$::env(FLOW_RECOVER_VERSION) >= 3} {
  set over [recover_slew_pins 1.0]
  puts "recover: [llength $over] pins over the slew limit after the hold repair"
  if {[llength $over]} {
    set state [round_open $block]
    repair_design -slew_margin 20
    repair_hold $recover_setup
    round_close $block $state slew
    recover_slacks slew
    # From release 1.8 the slew round's routes get the same checks, since they left SHIFT hold at
    # the fast corner 0.8 ps under the margin at bus_data[33].
    if {$::env(FLOW_RECOVER_VERSION) >= 4} {
      check_rounds $block "slew check" $recover_masters $recover_floors $recover_setup
    }
    set over [recover_slew_pins 1.0]
    if {[llength $over]} {
      utl::error FLW 976 "recover: [llength $over] pins over the slew limit, [get_full_name [lindex $over 0]] first"
    }
    puts "recover: no pin over the slew limit after the slew round"
  }
}

filler_placement $::env(FILL_CELLS)
check_placement
recover_report $block $recover_masters

# routed timing
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
# Each scene must keep the flow's setup and hold margins, or what it had before where that was
# less. The guard is the recovery's aim, and the new routes may take a few ps of it.
set missed 0
foreach {key slack} [recover_slacks after] {
  lassign $key scene check
  set margin [expr {$check == "max" ? $::env(SETUP_SLACK_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
  set floor [expr {min($margin, [dict get $slacks_before $key])}]
  if {$slack < $floor} {
    puts [format "recover: %s %s %.1f ps, under %.1f ps" $scene [expr {$check == "max" ? "setup" : "hold"}] $slack $floor]
    incr missed
  }
}
if {$::env(FLOW_RECOVER_VERSION) >= 2 && [llength [bare_nets $block]]} {
  puts "recover: [llength [bare_nets $block]] nets without wires"
  incr missed
}
puts "recover: [expr {[clock seconds] - $start}] s from the first timing to the last"
# port nets hold their port buffer alone
if {$::env(FLOW_HOLD_PORT_NETS)} {
  set port_nets 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[odb::dbIntProperty_find [$iterm getInst] port_buffer] != "NULL"} {
        set buffered 1
      }
    }
    if {!$buffered} {
      continue
    }
    set cells [llength [$net getITerms]]
    if {$cells != 1 || ![$net isDoNotTouch]} {
      utl::error FLW 983 "recover: port [$bterm getName] has $cells cells on its net, want its port buffer alone on a dont_touch net"
    }
    incr port_nets
  }
  if {!$port_nets} {
    utl::error FLW 983 "recover: no port net with a port buffer"
  }
  puts "recover: $port_nets port nets hold their port buffer alone"
}

if {$missed} {
  orfs_write_db [file join $::env(RESULTS_DIR) [file rootname $::env(FLOW_RECOVER_TO)]-failed.odb]
  utl::error FLW 970 "recover: $missed scene and check pairs miss their margin after recovery"
}
orfs_write_db [file join $::env(RESULTS_DIR) $::env(FLOW_RECOVER_TO)]
