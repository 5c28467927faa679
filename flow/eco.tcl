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

# hold repair
# Only new and resized cells may move, so the routed wires of the rest stay valid.
remove_fillers
set cells_before [llength [$block getInsts]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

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
set delay_cells 0
while {$delay_cells < 8} {
  set slack [lindex [lsort -real [lmap scene {HALF_slow HALF_fast} {
    get_property [lindex [find_timing_paths -path_delay min -to $edge_data -scene $scene] 0] slack
  }]] 0]
  if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
  insert_buffer -load_pins $divided_input -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name core_edge_delay
  incr delay_cells
}
puts "eco: $delay_cells delay cells ahead of [get_full_name $divided_input]"

# Only the ends that miss the margin get buffers.
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose \
  {*}[expr {[info exists ::env(FLOW_HOLD_REPAIR_ARGS)] ? $::env(FLOW_HOLD_REPAIR_ARGS) : ""}]

# slew on nets that only HALF or SHIFT drives
# The earlier stages repair in FULL alone, where case analysis holds the HALF side of the rate mux.
repair_design
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the nets on new, moved and resized cells are routed anew
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] == [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
puts "eco: $cells_before cells before, [expr {[llength [$block getInsts]] - $cells_before}] added, $changed new, moved or resized, [dict size $nets] nets routed again"
global_route -end_incremental

# detailed route and fill
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement

# routed timing
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set missed [worst_slacks after]
if {$missed} {
  orfs_write_db [file join $::env(RESULTS_DIR) 5_route-failed.odb]
  utl::error FLW 960 "eco: $missed scene and check pairs still miss after the hold repair"
}
orfs_write_db [file join $::env(RESULTS_DIR) 5_route.odb]
