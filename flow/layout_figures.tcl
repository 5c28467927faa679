# Figures that the placed and routed reports share: utilization, band densities, the
# nets across the vertical centre line and the gcell edges over capacity in each band.

proc band_names {} {
  return {lane_strip macro_band crossbar_band north_strip}
}

proc band_limits {name} {
  set block [ord::get_db_block]
  return [list [[odb::dbDoubleProperty_find $block "band_${name}_bottom"] getValue] \
    [[odb::dbDoubleProperty_find $block "band_${name}_top"] getValue]]
}

# A cell counts in the band that holds its centre. Fill and tap cells are left out of the
# cell count, not out of the area.
proc report_bands {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  foreach name [band_names] {
    set used($name) 0.0
  }
  set used_total 0.0
  set cell_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    set used_total [expr {$used_total + $area}]
    if {![$master isBlock] && [$master getType] != "CORE_WELLTAP"} {
      incr cell_count
      if {[string match *_SL [$master getName]]} {
        incr slvt_count
      }
    }
    foreach name [band_names] {
      lassign [band_limits $name] bottom top
      if {$y >= $bottom && $y < $top} {
        set used($name) [expr {$used($name) + $area}]
      }
    }
  }
  puts [format "%s: %d cells, %.1f%% SLVT, area %.0f um2, utilization %.1f%%" $prefix $cell_count \
    [expr {100.0 * $slvt_count / $cell_count}] $used_total [expr {100.0 * $used_total / $core_area}]]
  foreach name [band_names] {
    lassign [band_limits $name] bottom top
    set band_area [expr {$core_width * ($top - $bottom)}]
    puts [format "%s: %-13s y %7.2f to %7.2f um, density %.1f%%" $prefix $name $bottom $top \
      [expr {100.0 * $used($name) / $band_area}]]
  }
}

# Nets that cross the vertical centre line are counted from their route guides, against
# the horizontal tracks there that neither a macro nor a supply strap takes, after the
# router's layer adjustment of 0.25.
proc report_centre_line {prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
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
    puts [format "%s: centre line %s %d tracks, %d under macros, %.0f under straps, %d usable" \
      $prefix [$layer getName] $tracks $taken $straps $usable]
  }
  puts "$prefix: centre line crossed by $crossing_total nets, $usable_total usable tracks"
}

# The congestion report lists each gcell edge over its adjusted capacity. Edges are
# counted by band and by the third of the width they lie in.
proc report_congestion {prefix report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set third [expr {[$core dx] / (3.0 * $dbu)}]
  set x_min [expr {[$core xMin] / double($dbu)}]
  set over_total 0
  foreach name [band_names] {
    set count($name) {0 0 0}
    set worst($name) 0
  }
  set channel [open $report]
  set usage 0
  while {[gets $channel line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    incr over_total
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set part [expr {min(2, max(0, int(($x - $x_min) / $third)))}]
    foreach name [band_names] {
      lassign [band_limits $name] bottom top
      if {$y >= $bottom && $y < $top} {
        lset count($name) $part [expr {[lindex $count($name) $part] + 1}]
        set worst($name) [expr {max($worst($name), $usage - $capacity)}]
      }
    }
  }
  close $channel
  puts "$prefix: $over_total gcell edges over the adjusted capacity"
  foreach name [band_names] {
    puts [format "%s: %-13s west %4d  centre %4d  east %4d  worst %d over" $prefix $name {*}$count($name) $worst($name)]
  }
}
