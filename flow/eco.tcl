source $::env(SCRIPTS_DIR)/load.tcl

# libraries and routed design
foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db [file join $::env(RESULTS_DIR) 5_3_fillcell.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# every mode at both corners
# All modes are loaded together, so that hold repair in one keeps setup in the others.
# The scenes must exist before extraction, or the later ones time bare wires.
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

proc worst_slacks {stage} {
  set missed 0
  foreach scene [sta::scenes] {
    foreach check {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $check -scene [$scene name] -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst == "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$worst == ""} {
        continue
      }
      lassign $worst slack endpoint
      puts [format "eco: %-6s %-11s %-5s %8.1f ps at %s" $stage [$scene name] [expr {$check == "max" ? "setup" : "hold"}] $slack $endpoint]
      if {$slack < 0} {
        incr missed
      }
    }
  }
  return $missed
}
worst_slacks before

# edits on the routed design
# Only new and resized cells may move, so the routed wires of the rest stay valid.
proc open_edit {} {
  set block [ord::get_db_block]
  remove_fillers
  set ::locked {}
  set ::places {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
    dict set ::places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
}

# The nets on new, moved and resized cells are routed anew, then the design is filled and
# extracted again.
proc route_edit {stage} {
  set block [ord::get_db_block]
  detailed_placement
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set added 0
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::places $name]} {
      incr added
    } elseif {[dict get $::places $name] == [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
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
  puts "eco: $stage [dict size $::places] cells before, $added added, $changed new, moved or resized, [dict size $nets] nets routed again"
  global_route -end_incremental
  set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  check_placement
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

open_edit

# divided clock into the sts_core_edge flop
# In HALF the divider, clocked at the core_pll pin, reaches this flop as data about 270 ps ahead of
# the flop's own clock on the tree. Delay cells go on that input of the flop's gate alone, because
# the gate's other input comes from the rate mux's enable flop and has little setup slack to give.
set edge_flop [get_cells -filter "ref_name =~ DFF*" u_clock_reset.core_edge*]
set edge_data [get_pins -of_objects $edge_flop -filter "direction == input && name == D"]
set edge_gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $edge_data] -filter "direction == output"]]
set divided_net [get_nets -of_objects [get_pins u_clock_reset.u_rate_mux.u_gate1/CLK]]
set divided_input [get_pins -of_objects $edge_gate -filter "direction == input" ]
set divided_input [lsearch -inline -all -exact -not [lmap pin $divided_input {
  expr {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $divided_net] ? $pin : ""}
}] ""]
if {[llength $divided_input] != 1} {
  utl::error FLW 961 "eco: the divided clock does not reach the gate ahead of [get_full_name $edge_flop] once"
}
# From release 1.3 only the divided clock's own paths are counted, since the enable's path into
# the same gate can be the worst and no delay cell on this input mends it: on the first 1.3
# layout the loop ran to its limit and took HALF setup to -182 ps.
set edge_through [expr {$::env(FLOW_ECO_VERSION) >= 2 ? [list -through $divided_input] : {}}]
set delay_cells 0
while {$delay_cells < 8} {
  set slack [lindex [lsort -real [lmap scene {HALF_slow HALF_fast} {
    get_property [lindex [find_timing_paths -path_delay min {*}$edge_through -to $edge_data -scene $scene] 0] slack
  }]] 0]
  if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
  insert_buffer -load_pins $divided_input -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name core_edge_delay
  incr delay_cells
}
puts "eco: $delay_cells delay cells ahead of [get_full_name $divided_input]"

# slew on nets that only HALF or SHIFT drives
# The earlier stages repair in FULL alone, where case analysis holds the HALF side of the rate mux.
# It goes ahead of the hold repair, because a buffer that splits a slow net speeds the paths
# through it: one on the rate mux's enable took 38 ps of hold from the select's first stage.
# From release 1.5 the repair keeps a fifth of the slew limit in hand, because sign-off's extraction
# read 0.379 ns on a 43 um net that an INVx1 drove, which this extraction had under the 0.32 ns limit.
if {$::env(FLOW_ECO_VERSION) >= 3} {
  repair_design -slew_margin 20
} else {
  repair_design
}

# setup on the routed wires
# From release 1.3 the routed design is repaired for setup up to the release's margin first,
# because routing moved the worst FULL path of one 1.3 placement from about +20 ps on global
# routes after repair to +4.3 ps, and no later stage gains setup.
if {$::env(FLOW_ECO_VERSION) >= 2} {
  repair_timing -setup -setup_margin $::env(FLOW_REPAIR_SETUP_MARGIN) -repair_tns 100 -verbose
}

# Only the ends that miss the margin get buffers. From release 1.3 the buffers keep the
# recovery guard of setup slack, since a buffer on the trunk of bus_ready took FULL setup
# from +51.7 to +4.5 ps on the first 1.3 layout.
set hold_setup_margin [expr {$::env(FLOW_ECO_VERSION) >= 2 ? $::env(FLOW_RECOVER_GUARD) : 0}]
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose \
  {*}[expr {[info exists ::env(FLOW_HOLD_REPAIR_ARGS)] ? $::env(FLOW_HOLD_REPAIR_ARGS) : ""}]
route_edit repair
set missed [worst_slacks after]

# hold on the routed wires
# The hold repair can pass an end that misses once the design is routed and extracted: the rate
# mux's select first stage, launched from a register clocked straight from the divider, read
# 12 ps in the repair and -7 ps on the routed wires. Such ends get delay cells at their pins
# until the routed timing meets the margin, as long as their setup keeps twice the margin, and
# the changed nets are routed once more. Ends within 0.5 ps of the margin are left.
proc low_hold_ends {} {
  set ends {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scene [$scene name] -slack_max [expr {$::env(HOLD_SLACK_MARGIN) - 0.5}] \
        -group_path_count 50 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set ends [get_full_name $pin] $pin
    }
  }
  return $ends
}
proc mend_hold {ends} {
  set cells 0
  foreach {name pin} $ends {
    for {set count 0} {$count < 8} {incr count} {
      set hold [lindex [lsort -real [lmap scene [sta::scenes] {
        if {[catch {find_timing_paths -path_delay min -to $pin -scene [$scene name]} paths]} {
          set paths {}
        }
        expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
      }]] 0]
      set setup [lindex [lsort -real [lmap scene [sta::scenes] {
        if {[catch {find_timing_paths -path_delay max -to $pin -scene [$scene name]} paths]} {
          set paths {}
        }
        expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
      }]] 0]
      if {$hold >= $::env(HOLD_SLACK_MARGIN) || $setup < 2 * $::env(HOLD_SLACK_MARGIN)} {
        break
      }
      insert_buffer -load_pins $pin -buffer_cell HB2xp67_ASAP7_75t_R -buffer_name routed_hold -net_name routed_hold_net
      incr cells
    }
    puts [format "eco: %s hold %.1f ps, setup %.1f ps after %d delay cells" $name $hold $setup $count]
  }
  return $cells
}
set mended 0
set ends [low_hold_ends]
if {[dict size $ends]} {
  open_edit
  set mended [mend_hold $ends]
  if {$mended} {
    route_edit mend
  }
  set missed [worst_slacks mended]
}
puts "eco: $mended delay cells on the routed wires"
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
      utl::error FLW 962 "eco: port [$bterm getName] has $cells cells on its net, want its port buffer alone on a dont_touch net"
    }
    incr port_nets
  }
  if {!$port_nets} {
    utl::error FLW 962 "eco: no port net with a port buffer"
  }
  puts "eco: $port_nets port nets hold their port buffer alone"
}

if {$missed} {
  orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco-failed.odb]
  utl::error FLW 960 "eco: $missed scene and check pairs still miss after the hold repair"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
