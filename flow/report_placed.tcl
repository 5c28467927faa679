source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set report_dir $::env(FLOW_REPORT_DIR)

# utilization and band density
# A cell counts in the band that holds its centre, a macro in the band that holds it.
set names {lane_strip macro_band crossbar_band north_strip}
foreach name $names {
  set bottom($name) [[odb::dbDoubleProperty_find $block "band_${name}_bottom"] getValue]
  set top($name) [[odb::dbDoubleProperty_find $block "band_${name}_top"] getValue]
  set used($name) 0.0
}
set used_total 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  set used_total [expr {$used_total + $area}]
  if {![$master isBlock]} {
    incr cell_count
  }
  foreach name $names {
    if {$y >= $bottom($name) && $y < $top($name)} {
      set used($name) [expr {$used($name) + $area}]
    }
  }
}
set core_width [expr {[$core dx] / double($dbu)}]
puts [format "placed: %d cells, utilization %.1f%%" $cell_count [expr {100.0 * $used_total / $core_area}]]
foreach name $names {
  set band_area [expr {$core_width * ($top($name) - $bottom($name))}]
  puts [format "placed: %-13s y %7.2f to %7.2f um, density %.1f%%" $name $bottom($name) $top($name) \
    [expr {100.0 * $used($name) / $band_area}]]
}

# early global route
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file [file join $report_dir congestion.rpt]

# centre-line crossing
# Nets that cross the vertical centre line are counted from their route guides, against the
# horizontal tracks there that neither a macro nor a supply strap takes, after the
# router's layer adjustment.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set tech [[ord::get_db] getTech]
set crossing_total 0
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getDirection] == "HORIZONTAL" && [$box xMin] < $centre && [$box xMax] > $centre} {
      incr crossing_total
      break
    }
  }
}
set usable_total 0
for {set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} \
    {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getDirection] != "HORIZONTAL"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  set blocked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $level <= 4 && [$box xMin] <= $centre && [$box xMax] >= $centre} {
      lappend blocked [list [$box yMin] [$box yMax] macro]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] == $layer && [$wire xMin] < $centre && [$wire xMax] > $centre} {
          lappend blocked [list [expr {[$wire yMin] - [$layer getSpacing]}] [expr {[$wire yMax] + [$layer getSpacing]}] strap]
        }
      }
    }
  }
  set tracks 0
  set taken 0
  set straps 0
  foreach y [$grid getGridY] {
    if {$y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    incr tracks
    foreach interval $blocked {
      if {$y >= [lindex $interval 0] && $y <= [lindex $interval 1]} {
        if {[lindex $interval 2] == "macro"} {
          incr taken
        } else {
          incr straps
        }
        break
      }
    }
  }
  set usable [expr {int(($tracks - $taken - $straps) * 0.75)}]
  set usable_total [expr {$usable_total + $usable}]
  puts [format "placed: centre line %s %d tracks, %d under macros, %.0f under straps, %d usable" \
    [$layer getName] $tracks $taken $straps $usable]
}
puts "placed: centre line crossed by $crossing_total nets, $usable_total usable tracks"
