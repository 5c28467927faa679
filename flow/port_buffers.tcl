# port buffers at their pins, from release 1.5
# Sourced after global placement (FLOW_PORT_BUFFERS = pin). The placer leaves a port buffer where
# its nets pull it: release 1.3 put those of sts_txq_depth 44 to 69 um from their pins, and the
# long port net made the views' models optimistic there. Each port buffer (a buffer or delay cell
# whose input is an input port's net, or whose output is an output port's net, scan ports
# included) is moved to the nearest free sites beside its own pin, in the row along the edge or
# the next rows inward, in the order of the pins along the edge. Free means inside a row (rows stop
# short of each macro by its halo), on no fixed cell (taps) and on no port buffer placed before.
# Each becomes a BUFx4, the drive that the constraints give the block's inputs, and stays fixed and
# untouched to the end, so that the legalizer moves the other cells around it and no repair resizes,
# moves or removes it. Repairs buffer the nets behind it instead.

# The hook is sourced inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::pb_core [$block getCoreArea]
set core $::pb_core
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set ::pb_site_width [[[lindex $rows 0] getSite] getWidth]

proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    return NULL
  }
  set found NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set signal_terms 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signal_terms
      }
    }
    if {$signal_terms != 2 || ![regexp {^(BUF|HB)} [$master getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      set found $inst
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      set found $inst
    }
  }
  return $found
}

# rows by their y, each with the spans that fixed cells hold
array unset ::pb_row_origin
array unset ::pb_taken
array unset ::pb_segments
foreach row $rows {
  set row_box [$row getBBox]
  lappend ::pb_segments([lindex [$row getOrigin] 1]) [list [$row_box xMin] [$row_box xMax]]
  set ::pb_row_origin([lindex [$row getOrigin] 1]) [lindex [$row getOrigin] 0]
  set ::pb_row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set row_ys [lsort -integer [array names ::pb_row_origin]]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] box_x0 box_x1 box_y0 box_y1
  foreach y $row_ys {
    if {$y < $box_y1 && $y + $row_height > $box_y0} {
      lappend ::pb_taken($y) [list $box_x0 $box_x1]
    }
  }
}

proc free_at {y x width} {
  # inside one row segment: rows stop short of each macro by its halo
  set inside 0
  foreach segment $::pb_segments($y) {
    if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[info exists ::pb_taken($y)]} {
    foreach span $::pb_taken($y) {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# the nearest free sites to x in row y, searched outward up to a limit; -1 where none
proc nearest_free {y x width limit} {
  set site_width $::pb_site_width
  set origin $::pb_row_origin($y)
  set x [expr {$origin + round(($x - $origin) / double($site_width)) * $site_width}]
  for {set step 0} {$step * $site_width <= $limit} {incr step} {
    foreach candidate [list [expr {$x - $step * $site_width}] [expr {$x + $step * $site_width}]] {
      if {[free_at $y $candidate $width]} {
        return $candidate
      }
    }
  }
  return -1
}

# Inputs under case analysis (scan_en, test_mode) got no buffer when the ports were buffered,
# so each gets one here, between the port and all that its net drove.
foreach name {scan_en test_mode} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL" || [port_buffer_of $bterm] != "NULL"} {
    continue
  }
  set port_net [$bterm getNet]
  set inner_net [odb::dbNet_create $block ${name}_port_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_port_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $inner_net
  $buffer setPlacementStatus PLACED
  puts "port buffers: $name had none, one added"
}
global_connect

# ports by edge, in pin order
set edges {south {} north {} west {} east {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set buffer [port_buffer_of $bterm]
  if {$buffer == "NULL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$py <= [$core yMin]} {
    set edge south
    set key $px
  } elseif {$py >= [$core yMax]} {
    set edge north
    set key $px
  } elseif {$px <= [$core xMin]} {
    set edge west
    set key $py
  } else {
    set edge east
    set key $py
  }
  dict lappend edges $edge [list $key $px $py $buffer [$bterm getName]]
}

set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set moved 0
set worst 0.0
set worst_name ""
set total 0.0
set limit [expr {round(20.0 * $dbu)}]
dict for {edge ports} $edges {
  set count 0
  foreach port [lsort -integer -index 0 $ports] {
    lassign $port key px py buffer name
    if {[$buffer getMaster] != $port_master} {
      $buffer swapMaster $port_master
    }
    set width [[$buffer getMaster] getWidth]
    set placed 0
    if {$edge eq "south" || $edge eq "north"} {
      # rows from the edge inward
      set ordered [expr {$edge eq "south" ? $row_ys : [lreverse $row_ys]}]
      foreach y [lrange $ordered 0 11] {
        set x [nearest_free $y [expr {$px - $width / 2}] $width [expr {$limit / 4}]]
        if {$x >= 0} {
          set placed 1
          break
        }
      }
    } else {
      # the row at the pin, then the rows above and below it, each from the edge inward
      set index [expr {round(($py - [lindex $row_ys 0] - $row_height / 2.0) / $row_height)}]
      set index [expr {max(0, min([llength $row_ys] - 1, $index))}]
      foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
        set y [lindex $row_ys [expr {$index + $offset}]]
        if {$y eq ""} {
          continue
        }
        set start [expr {$edge eq "west" ? [$core xMin] : [$core xMax] - $width}]
        set x [nearest_free $y $start $width $limit]
        if {$x >= 0} {
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      utl::error FLW 960 "port buffers: no free site within reach of the pin of $name"
    }
    lappend ::pb_taken($y) [list $x [expr {$x + $width}]]
    $buffer setOrient $::pb_row_orient($y)
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    if {[odb::dbIntProperty_find $buffer port_buffer] == "NULL"} {
      odb::dbIntProperty_create $buffer port_buffer 1
    }
    set cx [expr {$x + $width / 2.0}]
    set cy [expr {$y + $row_height / 2.0}]
    set distance [expr {(abs($cx - $px) + abs($cy - $py)) / double($dbu)}]
    set total [expr {$total + $distance}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
    incr moved
    incr count
  }
  puts "port buffers: $edge edge, $count buffers at their pins"
}
puts [format "port buffers: %d placed beside their pins as BUFx4, mean %.2f um and at most %.2f um (%s) from pin to buffer, fixed to the end" \
  $moved [expr {$moved ? $total / $moved : 0}] $worst $worst_name]
