read_layout_def [file join $work patched.def]
set block [ord::get_db_block]
set touched [lsort [read_list [file join $work touched_nets.txt]]]

# every other wire held
# The router moves the wires of other nets to make way, fixed ones and those under dont_touch
# too. In this scratch session every other net becomes special, with each of its shapes as a
# special wire, so that the router routes around them and routes the touched nets alone.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal ECO: $held nets held, [llength $touched] routed"

# old wiring of the touched nets
set before {}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    dict set before $name [lsort -unique [lmap shape [wire_shapes $wire] {lrange $shape 1 end}]]
  }
}

# touched nets alone, new wiring on the layers that the ECO may change
# The routing layers stay the flow's, because the router routes a net anew whose wire lies above
# them. The layers above the ECO's get no global route room, and the hook, where there is one,
# sets the router's own layers for the touched nets.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
lassign [split $::env(METAL_LAYERS) -] lowest highest
set tech [ord::get_db_tech]
set top [[$tech findLayer $highest] getRoutingLevel]
for {set level [expr {$top + 1}]} {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  set_global_routing_layer_adjustment [[$tech findRoutingLayer $level] getName] 1.0
}
if {[info exists ::env(FLOW_METAL_ROUTE_HOOK)] && $::env(FLOW_METAL_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_METAL_ROUTE_HOOK)
}
global_route
detailed_route -output_drc [file join $work route_drc.rpt] -verbose 1
set report [open [file join $work route_drc.rpt]]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  utl::error FLW 976 "metal ECO: $violations violations left on the new wiring"
}

# old wiring kept, hanging ends taken off, every pin joined
# The router may still reshape a touched net's old wiring where it joins it.
set reshaped {}
foreach name [dict keys $before] {
  set net [$block findNet $name]
  set now [lsort -unique [lmap shape [wire_shapes [$net getWire]] {lrange $shape 1 end}]]
  foreach shape [dict get $before $name] {
    if {[lsearch -exact -sorted $now $shape] < 0} {
      lappend reshaped "$name $shape"
    }
  }
}
puts "metal ECO: [llength $reshaped] old shapes of the touched nets reshaped"
foreach line $reshaped {
  puts "metal ECO: reshaped $line"
}
write_list [file join $work reshaped.txt] $reshaped
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] == "NULL"} {
    continue
  }
  lassign [prune_wire $net {} 1] pieces removed
  lassign [joined_pins $net] joined pins
  puts "metal ECO: $name joins $joined of $pins pins, $removed of $pieces wire pieces left hanging and taken off"
  if {$joined != $pins} {
    utl::error FLW 982 "metal ECO: $name joins $joined of its $pins pins"
  }
}

# box of the touched nets, old and new wiring and pins, for the comparison of the masks
set xs {}
set ys {}
foreach name $touched {
  set net [$block findNet $name]
  set shapes [expr {[$net getWire] == "NULL" ? {} : [lmap shape [wire_shapes [$net getWire]] {lrange $shape 1 end}]}]
  if {[dict exists $before $name]} {
    lappend shapes {*}[dict get $before $name]
  }
  lappend shapes {*}[net_pin_boxes $net]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
write_list [file join $work window.txt] [list [join [list [um [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
  [um [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] [um [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
  [um [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]]]

# M1 shapes of the touched nets
# The cells draw M1, and a via down to a pin has a landing there. A landing that lies inside
# the pin that it joins leaves the M1 mask as it was.
set outside {}
set landings 0
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] == "NULL"} {
    continue
  }
  set pins [lsearch -all -inline -index 0 [net_pin_boxes $net] M1]
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape id layer x1 y1 x2 y2
    if {$layer ne "M1"} {
      continue
    }
    incr landings
    set corners 0
    foreach {x y} [list $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2] {
      foreach pin $pins {
        lassign $pin - px1 py1 px2 py2
        if {$x >= $px1 && $y >= $py1 && $x <= $px2 && $y <= $py2} {
          incr corners
          break
        }
      }
    }
    if {$corners < 4} {
      lappend outside "$name $x1 $y1 $x2 $y2"
    }
  }
}
puts "metal ECO: $landings M1 shapes on the touched nets, [llength $outside] of them outside the pins they join"
write_list [file join $work m1_outside.txt] $outside

# new wiring as the wire decoder gives it, one operation a line
set channel [open [file join $work wires.txt] w]
set length 0
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire == "NULL"} {
    continue
  }
  set length [expr {$length + [$wire getLength]}]
  puts $channel "net $name"
  foreach line [wire_ops $wire] {
    puts $channel $line
  }
}
close $channel
puts "metal ECO: [llength $touched] nets routed, [um $length] um of wire"
