# 1.6 GHz closure, from release 1.7
# The tight classes at 625 ps are built of RVT and LVT cells that the repair leaves in place once
# an end clears its 20 ps margin, because each further step is priced against area. The cells of
# every path short of the grade's target are taken to SLVT here, which changes no footprint, and
# the port buffers of the core clock's ports, which no repair may touch, likewise.
set ::closure_target [expr {[info exists ::env(FLOW_CLOSURE_TARGET)] ? $::env(FLOW_CLOSURE_TARGET) : 50}]

proc closure_slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# port buffers of the core ports
# Only the threshold changes, so each buffer keeps its drive and its place at the pin.
proc closure_port_buffers {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(bus_|sts_)} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[odb::dbIntProperty_find $inst port_buffer] eq "NULL"} {
        continue
      }
      set master [closure_slvt_master $inst]
      if {$master eq ""} {
        continue
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
      $inst setDoNotTouch $kept
      incr swapped
    }
  }
  puts "closure: $swapped port buffers of the bus and status ports to SLVT"
}

# cells of the paths short of the target
# Each end's four worst paths are taken, since an end's second path often became its worst on
# the next stage's routes, and the timer is brought up to date between rounds. The repair on
# global routes resizes the whole design to win back area and took most of these swaps back, so
# each swapped cell is kept dont_touch and marked closure_slvt.
proc closure_slvt_paths {target rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells {}
    set paths 0
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 4 \
        -slack_max $target] {
      incr paths
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
      }
    }
    set swapped 0
    dict for {name cell} $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch] || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      set master [closure_slvt_master $inst]
      if {$master eq ""} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
      odb::dbIntProperty_create $inst closure_slvt 1
      $inst setDoNotTouch 1
      incr swapped
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack] 0] slack]
    puts "closure: round $round, $paths paths under [format %.0f $target] ps, $swapped cells to SLVT, worst setup [format %.1f $worst] ps"
    if {!$swapped} {
      break
    }
  }
}

# registers behind bus_ready
# bus_ready's budget counts from the mean clock arrival, late at the reference register and early at
# the capture register, with no pessimism removed between them, so its 1,033 registers lose about
# 50 ps to the tree. They are taken to SLVT, for the shorter setup time, and kept so.
proc closure_port_registers {} {
  set swapped 0
  set registers 0
  foreach pin [get_fanout -from [get_ports bus_ready] -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    incr registers
    set master [closure_slvt_master $inst]
    if {$master eq ""} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
    odb::dbIntProperty_create $inst closure_slvt 1
    $inst setDoNotTouch 1
    incr swapped
  }
  puts "closure: $swapped of $registers registers behind bus_ready to SLVT"
}

source [file join [file dirname [info script]] useful_skew.tcl]

# read registers
# Each read register drives the 64-bit broadcast to the 16 slots, and the RVT ones took up to
# 160 ps from clock to output on it. All 1,024 are taken to SLVT and kept so.
proc closure_read_registers {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^g_lane\\\[\d+\\\]\.u_fifo\.read_data} [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set master [closure_slvt_master $inst]
    if {$master eq ""} {
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
    odb::dbIntProperty_create $inst closure_slvt 1
    $inst setDoNotTouch 1
    incr swapped
  }
  puts "closure: $swapped read registers to SLVT"
}

proc closure_before_repair {} {
  closure_port_buffers
  closure_port_registers
  closure_read_registers
}

# The paths are taken after the repair has sized and buffered, so that only what it leaves short
# of the target goes to SLVT. They are timed on a global route of this stage's own, since the
# placement estimate read paths up to 40 ps better than the global route of the next stage, and
# the session goes back to the placement estimate after it. Hold is repaired again behind them,
# since SLVT registers launch earlier at the fast corner.
proc closure_after_repair {} {
  global_route {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
  estimate_parasitics -global_routing
  closure_slvt_paths $::closure_target 3
  skew_sinks
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    {*}[expr {[info exists ::env(FLOW_HOLD_REPAIR_ARGS)] ? $::env(FLOW_HOLD_REPAIR_ARGS) : ""}]
}
