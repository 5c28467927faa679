read_layout_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply straps and pins left out, so that the cells show
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# used spares marked by a box on the top layer, which nothing else draws here
# The picture session has no selection or highlight, so an obstruction stands in for the mark.
set top [[ord::get_db_tech] findLayer Pad]
set margin [expr {2 * $dbu}]
set boxes {}
foreach line [read_list [file join $work spares_used.txt]] {
  set box [[$block findInst [lindex $line 2]] getBBox]
  odb::dbObstruction_create $block $top [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach load $patch_loads {
  set box [[find_cell [lindex $load 0]] getBBox]
  lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
save_image -resolution 0.25 $::env(FLOW_IMAGE)

# the patch up close: the touched nets, the cells on them and the macros alone
set touched [read_list [file join $work touched_nets.txt]]
set kept {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set kept [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getName] ni $touched && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set margin [expr {5 * $dbu}]
set xs {}
set ys {}
foreach {x1 y1 x2 y2} $boxes {
  lappend xs $x1 $x2
  lappend ys $y1 $y2
}
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {double($value) / $dbu}}]
set resolution [expr {max(0.02, ([lindex $area 2] - [lindex $area 0]) / 1400.0)}]
save_image -area $area -resolution $resolution $::env(FLOW_CLOSE_IMAGE)
