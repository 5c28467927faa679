read_db [file join $work patched.odb]
set block [ord::get_db_block]
set touched [read_list [file join $work touched_nets.txt]]

# routed wiring of each touched net in place of its pruned one
set routed {}
set name ""
foreach line [read_list [file join $work wires.txt]] {
  if {[lindex $line 0] eq "net"} {
    set name [lindex $line 1]
    if {$name ni $touched} {
      utl::error FLW 977 "metal ECO: $name is not a touched net"
    }
    dict set routed $name {}
  } else {
    dict lappend routed $name $line
  }
}
dict for {name lines} $routed {
  replay_wire [$block findNet $name] $lines
}

# each net read back as routed, junction numbers aside, and every pin joined
proc plain {lines} {
  lmap line $lines {
    switch [lindex $line 0] {
      point - point_ext - via - tech_via { lrange $line 0 end-1 }
      default { set line }
    }
  }
}
foreach name $touched {
  set net [$block findNet $name]
  set lines [expr {[$net getWire] == "NULL" ? {} : [wire_ops [$net getWire]]}]
  set expected [expr {[dict exists $routed $name] ? [dict get $routed $name] : {}}]
  if {[plain $lines] ne [plain $expected]} {
    utl::error FLW 979 "metal ECO: the merged wiring of $name reads back other than routed"
  }
  lassign [joined_pins $net] joined pins
  if {$joined != $pins} {
    utl::error FLW 978 "metal ECO: $name joins $joined of its $pins pins"
  }
}
puts "metal ECO: [dict size $routed] nets merged and read back"
write_db $::env(METAL_OUTPUT)
