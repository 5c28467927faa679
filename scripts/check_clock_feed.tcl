# clock cells against the grid's stripes
# Every cell that drives a clock net must stand at most CLOCK_FEED_REACH um outside the outermost
# M5 stripe of each rail that crosses its row segment, since beyond it the M1 and M2 rails feed the
# cell from one side only ("Furling-LWC specification", section "Layout changes of release 1.8").
# The check reads a database or a DEF, with CLOCK_FEED_EXTRA sourced after it for a failing case,
# writes a row for each cell over the reach and one summary row to CLOCK_FEED_REPORT, and fails
# where a cell is over the reach, where no clock cell is found, or where a row segment has no
# stripe of a rail. Its geometry is written apart from the tree stage's code, which it judges.
set layout $::env(CLOCK_FEED_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(CLOCK_FEED_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
if {[info exists ::env(CLOCK_FEED_EXTRA)] && $::env(CLOCK_FEED_EXTRA) ne ""} {
  source $::env(CLOCK_FEED_EXTRA)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(CLOCK_FEED_REACH) * $dbu)}]

# M5 stripes of each rail: middle, bottom and top
set stripes {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts "error: no net $rail"
    exit 1
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  dict set stripes $rail $boxes
}

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}

set report [open $::env(CLOCK_FEED_REPORT) w]
set cells 0
set over 0
set worst 0
set failed 0
foreach inst [$block getInsts] {
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set segment ""
  if {[dict exists $rows [$box yMin]]} {
    foreach candidate [dict get $rows [$box yMin]] {
      if {[lindex $candidate 0] <= $x && $x <= [lindex $candidate 1]} {
        set segment $candidate
      }
    }
  }
  if {$segment eq ""} {
    puts $report "error [$inst getName] stands in no row"
    incr failed
    continue
  }
  set overhang 0
  foreach rail {VDD VSS} {
    set crossing {}
    foreach stripe [dict get $stripes $rail] {
      lassign $stripe middle bottom top
      if {$bottom <= $y && $y <= $top && [lindex $segment 0] <= $middle && $middle <= [lindex $segment 1]} {
        lappend crossing $middle
      }
    }
    if {![llength $crossing]} {
      puts $report "error [$inst getName]: no $rail stripe crosses its row segment"
      incr failed
      continue
    }
    set crossing [lsort -integer $crossing]
    set overhang [expr {max($overhang, [lindex $crossing 0] - $x, $x - [lindex $crossing end])}]
  }
  set worst [expr {max($worst, $overhang)}]
  if {$overhang > $reach} {
    incr over
    puts $report [format "over %-60s %-24s %8.3f um outside, at x %.3f y %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($overhang) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
if {!$cells} {
  puts $report "error no cell drives a clock net"
  incr failed
}
set summary [format "clock feed: %d cells drive a clock net, %d over the reach of %.3f um, the farthest %.3f um outside its segment's outermost stripe" \
  $cells $over [expr {double($reach) / $dbu}] [expr {double($worst) / $dbu}]]
puts $report $summary
close $report
puts $summary
exit [expr {$over || $failed ? 1 : 0}]
