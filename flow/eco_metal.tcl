set step $::env(METAL_STEP)
set work $::env(METAL_WORK)
set_thread_count $::env(METAL_THREADS)

# netlist edit
# A retrain commit's strobe, held off while a width request stands, joins the causes of
# u_link_ctrl.restart. Each spare is named by its kind (spare_GROUP_KIND_N) and taken free from
# the group nearest the cell that it goes beside. A source is a pin of the start database, whose
# net the spare input joins, or a new net's name. Names are written as in the netlist.
#   spares: label, kind, cell it goes beside, then pin and source pairs
#   loads:  instance, pin and the new net that it takes in place of its own
set patch_spares {
  commit_strobe nor2 _068700_ {
    A {_068700_ Y} B {_084455_ Y} Y commit_retrains
  }
  restart_or ao22 u_link_ctrl.restart$_SDFF_PP0_ {
    A1 commit_retrains A2 {u_link_ctrl.width_state[1]$_SDFFE_PP0P_ QN}
    B1 {u_link_ctrl.restart$_SDFF_PP0_ D} B2 {u_link_ctrl.restart$_SDFF_PP0_ D} Y restart_next
  }
}
set patch_loads {
  {u_link_ctrl.restart$_SDFF_PP0_ D restart_next}
}

# an instance by its netlist name; the database escapes the brackets of a bus bit
proc find_cell {name} {
  [ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]
}

proc read_list {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines {}]
}

proc write_list {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc read_layout_def {path} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $path
}

proc um {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# wiring as the wire decoder reads it, one operation a line
# Points and vias carry their junction number last, so that a branch can name its start.
set wire_opcodes {0 path 1 junction 2 short 3 vwire 4 point 5 point_ext 6 via 7 tech_via 8 rect 9 iterm 10 bterm 11 rule}

proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  set lines {}
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set op [dict get $::wire_opcodes $code]
    switch $op {
      path      { set words [list [[$decoder getLayer] getName] [$decoder getWireType]] }
      junction  { set words [list [$decoder getJunctionValue] [$decoder getWireType]] }
      point     { set words [list {*}[$decoder getPoint] [$decoder getJunctionId]] }
      point_ext { set words [list {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      via       { set words [list [[$decoder getVia] getName] [$decoder getJunctionId]] }
      tech_via  { set words [list [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      rect      { set words [$decoder getRect] }
      iterm     { set words [list [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
      bterm     { set words [list [[$decoder getBTerm] getName]] }
      default   { utl::error FLW 975 "metal ECO: a wire holds a $op, which the stage does not carry" }
    }
    lappend lines [concat $op $words]
  }
  return $lines
}

# a net's wiring written afresh from such lines
# Junction numbers of the lines are mapped to those that the encoder gives.
proc replay_wire {net lines} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $lines]} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  foreach line $lines {
    set words [lassign $line op]
    switch $op {
      path      { $encoder newPath [$tech findLayer [lindex $words 0]] [lindex $words 1] }
      junction  { $encoder newPath [dict get $junctions [lindex $words 0]] [lindex $words 1] }
      point     { dict set junctions [lindex $words 2] [$encoder addPoint {*}[lrange $words 0 1]] }
      point_ext { dict set junctions [lindex $words 3] [$encoder addPoint {*}[lrange $words 0 2]] }
      tech_via  { dict set junctions [lindex $words 1] [$encoder addTechVia [$tech findVia [lindex $words 0]]] }
      via       { dict set junctions [lindex $words 1] [$encoder addVia [$block findVia [lindex $words 0]]] }
      rect      { $encoder addRect {*}$words }
      iterm     { $encoder addITerm [[$block findInst [lindex $words 0]] findITerm [lindex $words 1]] }
      bterm     { $encoder addBTerm [$block findBTerm [lindex $words 0]] }
    }
  }
  $encoder end
}

# the shapes of a wire, each as layer and box, with the junction number that made it
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    set id [$itr getShapeId]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend shapes [list $id [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      set box [$shape getBox]
      lappend shapes [list $id [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc touching {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc pin_boxes {iterm} {
  set boxes {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# pruning a wire
# The router writes a wire as pieces that join by their shapes alone, a segment, a via or a
# patch each. The pieces on the lost pins are taken off, or with chain set, those on the lost
# pins and every hanging end that reaches no pin, each followed until a piece joins two others
# or reaches a pin. Patches go with the last piece that they touch.
proc touches {boxes others} {
  foreach box $boxes {
    foreach other $others {
      if {[touching $box $other]} {
        return 1
      }
    }
  }
  return 0
}

proc live_neighbours {index neighbours removed patch} {
  set live 0
  foreach other [lindex $neighbours $index] {
    if {![lindex $removed $other] && ![lindex $patch $other]} {
      incr live
    }
  }
  return $live
}

# pieces of a wire: their decoder lines, shapes, whether each is a patch, and their neighbours
proc wire_pieces {net} {
  set lines [wire_ops [$net getWire]]
  set pieces {}
  set starts {}
  foreach line $lines {
    set op [lindex $line 0]
    if {$op eq "junction"} {
      utl::error FLW 980 "metal ECO: [$net getName] has branches by junction, which the stage does not prune"
    }
    if {$op in {path short vwire}} {
      lappend pieces [list $line]
      lappend starts ""
      continue
    }
    set index [expr {[llength $pieces] - 1}]
    lset pieces $index [concat [lindex $pieces $index] [list $line]]
    if {[lindex $starts $index] eq "" && $op in {point point_ext via tech_via}} {
      lset starts $index [lindex $line end]
    }
  }

  set count [llength $pieces]
  set shapes [lrepeat $count {}]
  foreach shape [wire_shapes [$net getWire]] {
    set index [expr {$count - 1}]
    while {$index > 0 && [lindex $starts $index] > [lindex $shape 0]} {
      incr index -1
    }
    lset shapes $index [concat [lindex $shapes $index] [list [lrange $shape 1 end]]]
  }
  set patch {}
  foreach piece $pieces {
    set kinds [lmap line $piece {lindex $line 0}]
    lappend patch [expr {"rect" in $kinds && [llength [lsearch -all $kinds point]] == 1 && "tech_via" ni $kinds && "via" ni $kinds}]
  }
  set neighbours [lrepeat $count {}]
  for {set a 0} {$a < $count} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      if {[touches [lindex $shapes $a] [lindex $shapes $b]]} {
        lset neighbours $a [concat [lindex $neighbours $a] $b]
        lset neighbours $b [concat [lindex $neighbours $b] $a]
      }
    }
  }
  return [list $pieces $shapes $patch $neighbours]
}

proc net_pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins {*}[pin_boxes $iterm]
  }
  return $pins
}

# pins that the wire joins into one, against all pins of the net
proc joined_pins {net} {
  set iterms [$net getITerms]
  if {[$net getWire] == "NULL"} {
    return [list [expr {[llength $iterms] > 0}] [llength $iterms]]
  }
  lassign [wire_pieces $net] pieces shapes patch neighbours
  set reached [lrepeat [llength $pieces] 0]
  set queue {}
  set first [pin_boxes [lindex $iterms 0]]
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    if {[touches [lindex $shapes $index] $first]} {
      lappend queue $index
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue index]
    if {[lindex $reached $index]} {
      continue
    }
    lset reached $index 1
    lappend queue {*}[lindex $neighbours $index]
  }
  set boxes {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    if {[lindex $reached $index]} {
      lappend boxes {*}[lindex $shapes $index]
    }
  }
  set joined 0
  foreach iterm $iterms {
    incr joined [touches [pin_boxes $iterm] $boxes]
  }
  return [list $joined [llength $iterms]]
}

proc prune_wire {net lost chain} {
  lassign [wire_pieces $net] pieces shapes patch neighbours
  set count [llength $pieces]
  set pins [net_pin_boxes $net]

  set removed [lrepeat $count 0]
  set queue {}
  for {set index 0} {$index < $count} {incr index} {
    if {[touches [lindex $shapes $index] $pins] || [lindex $patch $index]} {
      continue
    }
    if {[touches [lindex $shapes $index] $lost] || ($chain && [live_neighbours $index $neighbours $removed $patch] <= 1)} {
      lappend queue $index
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue index]
    if {[lindex $removed $index]} {
      continue
    }
    lset removed $index 1
    if {!$chain} {
      continue
    }
    foreach other [lindex $neighbours $index] {
      if {[lindex $removed $other] || [lindex $patch $other] || [touches [lindex $shapes $other] $pins]} {
        continue
      }
      if {[live_neighbours $other $neighbours $removed $patch] <= 1} {
        lappend queue $other
      }
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $patch $index] && ![lindex $removed $index]} {
      set alone 1
      foreach other [lindex $neighbours $index] {
        if {![lindex $removed $other]} {
          set alone 0
        }
      }
      lset removed $index $alone
    }
  }

  set kept {}
  for {set index 0} {$index < $count} {incr index} {
    if {![lindex $removed $index]} {
      lappend kept {*}[lindex $pieces $index]
    }
  }
  replay_wire $net $kept
  return [list $count [expr {$count - [llength [lsearch -all $removed 0]]}]]
}

source [file join [file dirname [info script]] eco_metal_$step.tcl]
