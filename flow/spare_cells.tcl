set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kinds in every group
# The kit has no 2:1 mux, so an AO22 with one of the spare inverters on its select stands
# in for one. Gates are LVT, since a late fix is most likely on a setup path, and their
# leakage stays small.
set spare_kinds {
  inv        INVx2_ASAP7_75t_L   2
  inv_strong INVx4_ASAP7_75t_L   1
  buf        BUFx2_ASAP7_75t_L   1
  buf_strong BUFx4_ASAP7_75t_L   1
  nand2      NAND2x1_ASAP7_75t_L 2
  nor2       NOR2x1_ASAP7_75t_L  2
  aoi21      AOI21x1_ASAP7_75t_L 1
  oai21      OAI21x1_ASAP7_75t_L 1
  aoi22      AOI22x1_ASAP7_75t_L 1
  oai22      OAI22x1_ASAP7_75t_L 1
  ao22       AO22x1_ASAP7_75t_L  1
  tiehi      TIEHIx1_ASAP7_75t_R 1
  tielo      TIELOx1_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie  TIELOx1_ASAP7_75t_R

# clock roots ahead of every gate
set spare_roots {
  core u_clock_reset.u_core_test_mux.u_mux
  pclk u_clock_reset.u_pclk_test_mux.u_mux
  ring u_clock_reset.u_ring_test_mux.u_mux
}

# groups by unit: name, instance name prefixes, clock root, groups, path
set spare_units {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend spare_units [list front_$lane [list "g_lane\\\[$lane\\\].u_front."] pclk 1 "g_lane\[$lane\].u_front"]
  lappend spare_units [list fifo_$lane [list "g_lane\\\[$lane\\\].u_fifo."] core 1 "g_lane\[$lane\].u_fifo"]
}
set crossbar_slots {}
set bus_slots {}
for {set slot 0} {$slot < 16} {incr slot} {
  lappend crossbar_slots "u_lane_xbar.g_slot\\\[$slot\\\]."
  lappend bus_slots "u_bus_out.g_slot\\\[$slot\\\]."
}
lappend spare_units [list crossbar $crossbar_slots core 8 u_lane_xbar]
lappend spare_units [list slot $bus_slots core 8 u_bus_out]
lappend spare_units {snapshot {u_pclk_snapshot.} pclk 2 u_pclk_snapshot}
lappend spare_units {ring {u_reg_ring.} ring 1 u_reg_ring}
lappend spare_units {control {u_link_ctrl.} core 2 u_link_ctrl}
lappend spare_units {deskew {u_deskew_ctrl.} core 1 u_deskew_ctrl}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# targets at the median of each share of a unit, cut along its wider side
proc spare_targets {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {$count == 1} {
    return [list [list [spare_median $xs] [spare_median $ys]]]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set targets {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $sorted] / $count}]
    set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
    lappend targets {*}[spare_targets [lrange $sorted $first $last] 1]
  }
  return $targets
}

# A target inside a macro or its halo moves to the nearest side outside it, with room for the group.
proc spare_clear_of_macros {block x y width height} {
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {int(2 * $dbu)}]
  set halo_y [expr {int(1 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo_x - $width}]
    set right [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y - $height}]
    set top [expr {[$box yMax] + $halo_y}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  return [list $x $y]
}

# unit cells, scan flops and their scan enables
set unit_points {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops [list $inst {*}[spare_centre $inst]]
  }
  foreach unit $spare_units {
    foreach prefix [lindex $unit 1] {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        dict lappend unit_points [lindex $unit 0] [spare_centre $inst]
      }
    }
  }
}

set root_nets {}
foreach {root driver} $spare_roots {
  set inst [$block findInst $driver]
  if {$inst == "NULL" || [$inst findITerm Y] == "NULL" || [[$inst findITerm Y] getNet] == "NULL"} {
    utl::error FLW 934 "spare cells: no clock root net at $driver"
  }
  dict set root_nets $root [[$inst findITerm Y] getNet]
}

proc spare_nearest_enable {scan_flops x y} {
  set best {}
  set best_distance {}
  foreach flop $scan_flops {
    lassign $flop inst flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance == {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm SE] getNet]
}

proc spare_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# groups
# Every gate input goes to the group's own TIELO and every output stays open. The gates,
# the tie and its net are kept from the repairs. The flop stays free until the tree is
# built, because the tree builder stops on a kept flop, and takes its mark then. It hangs on
# its root's net, so that the tree gives it a nearby leaf. Its output gets a net of its own,
# which the scan stitch takes to the next flop of its chain.
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set group_width [expr {int(3 * $dbu)}]
set group_height [expr {3 * $row_height}]
set report [open [file join $::env(WORK_HOME) spare_cells.txt] w]
puts $report "# group unit root x y (um) path, then the cells with their pins as created"
set kept {}
set kept_nets {}
set ::spare_flops {}
set group_count 0
set cell_count 0
set area 0
foreach unit $spare_units {
  lassign $unit unit_name prefixes root count path
  if {![dict exists $unit_points $unit_name]} {
    utl::error FLW 935 "spare cells: no cell of $unit_name matches {$prefixes}"
  }
  set index 0
  foreach target [spare_targets [dict get $unit_points $unit_name] $count] {
    set group [expr {$count == 1 ? $unit_name : "${unit_name}_$index"}]
    incr index
    lassign $target x y
    lassign [spare_clear_of_macros $block [expr {$x - $group_width / 2}] $y $group_width $group_height] x y
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {kind master number} $spare_kinds {
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$copy]
        foreach input [spare_inputs $inst] {
          $input connect $low
        }
        lappend cells $inst
      }
    }
    foreach inst $cells {
      lappend kept [$inst getName]
    }

    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${group}_flop]
    [$flop findITerm CLK] connect [dict get $root_nets $root]
    [$flop findITerm SE] connect [spare_nearest_enable $scan_flops $x $y]
    [$flop findITerm D] connect $low
    [$flop findITerm QN] connect [odb::dbNet_create $block spare_${group}_scan]
    lappend cells $flop
    lappend ::spare_flops [$flop getName]

    # cells in rows of the group's width
    set column $x
    set row $y
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$column + $width > $x + $group_width} {
        set column $x
        incr row $row_height
      }
      $inst setLocation $column $row
      $inst setPlacementStatus PLACED
      incr column $width
      set area [expr {$area + $width * [[$inst getMaster] getHeight]}]
    }

    puts $report "group $group $unit_name $root [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] $path"
    foreach inst $cells {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
      }
      puts $report "  [$inst getName] [[$inst getMaster] getName] [join $pins]"
    }
    incr group_count
    incr cell_count [llength $cells]
    lappend kept_nets [$low getName]
  }
}
close $report
global_connect
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $kept_nets]

puts "spare cells: $group_count groups, $cell_count cells, [format %.1f [expr {double($area) / $dbu / $dbu}]] um2"
