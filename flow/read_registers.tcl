# read registers in their pair's channel, from release 1.5
# Over a macro only M6 and M7 are open to signals, so M6 is the one horizontal layer there. The
# placer let 585 of the 1,024 read registers drift out of their pair's channel, pulled toward the
# crossbar, so the SRAMs' read data crossed the macro columns on M6: global route then overflowed
# on 1,330 gcell edges, most on M6 over the four middle columns. After global placement each read
# register is brought back across the nearest channel edge, as the plan places it, and the
# legalizer of the placement stage settles it (a region would fence every other cell out of the
# channel). With that alone global route overflowed on 730 edges.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]

if {$::env(FLOW_READ_CHANNEL)} {
  set pair_width [expr {($core_x1 - $core_x0) / 8.0}]
  set halo [expr {round(1.08 * $dbu)}]
  set channels {}
  for {set pair 0} {$pair < 8} {incr pair} {
    set x0 [expr {round($core_x0 + $pair * $pair_width)}]
    set x1 [expr {round($x0 + $pair_width)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set left [[$inst getBBox] xMin]
        if {$left > $x0 && $left < $x1} {
          set x1 [expr {$left - $halo}]
        }
      }
    }
    lappend channels [list $x0 $x1]
  }
  set moved 0
  set total 0
  foreach inst [$block getInsts] {
    if {![regexp {^g_lane\\\[(\d+)\\\]\.u_fifo\.read_data} [$inst getName] -> lane]} {
      continue
    }
    incr total
    lassign [lindex $channels [expr {$lane / 2}]] x0 x1
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set target [expr {min(max($x, $x0), $x1 - $width)}]
    if {$target != $x} {
      $inst setLocation $target $y
      incr moved
    }
  }
  puts "placement: $moved of $total read registers brought into their pair's channel"
}
