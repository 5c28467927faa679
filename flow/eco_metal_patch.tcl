read_db $::env(METAL_START)
set block [ord::get_db_block]

# free spares
# A spare is free while every input is on its group's tie net and its output is open.
set kinds {inv inv_strong buf buf_strong nand2 nor2 aoi21 oai21 aoi22 oai22 ao22}

proc spare_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

set free {}
foreach inst [$block getInsts] {
  if {![regexp "^spare_(.+)_([join $kinds |])_\[0-9\]+\$" [$inst getName] -> group kind]} {
    continue
  }
  set tie [$block findNet spare_${group}_low]
  set open 1
  foreach iterm [spare_pins $inst INPUT] {
    if {[$iterm getNet] != $tie} {
      set open 0
    }
  }
  foreach iterm [spare_pins $inst OUTPUT] {
    if {[$iterm getNet] != "NULL"} {
      set open 0
    }
  }
  if {$open && $tie != "NULL"} {
    dict lappend free $kind [list [$inst getName] $group]
  }
}

proc pin_of {name pin} {
  set inst [find_cell $name]
  if {$inst == "NULL" || [$inst findITerm $pin] == "NULL"} {
    utl::error FLW 970 "metal ECO: no pin $pin on $name"
  }
  return [$inst findITerm $pin]
}

# spares from the group nearest the cell that each goes beside, the group's first free one
set chosen {}
set used_report {}
foreach {label kind near pins} $patch_spares {
  if {[find_cell $near] == "NULL"} {
    utl::error FLW 970 "metal ECO: no cell $near"
  }
  lassign [centre [find_cell $near]] near_x near_y
  set nearest ""
  foreach candidate [dict get $free $kind] {
    lassign $candidate name group
    if {[lsearch -exact -index 0 $chosen $name] >= 0} {
      continue
    }
    lassign [centre [$block findInst $name]] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $group $distance]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 971 "metal ECO: no free spare of kind $kind"
  }
  set group [lindex $nearest 0]
  foreach candidate [lsort -dictionary -index 0 [dict get $free $kind]] {
    set name [lindex $candidate 0]
    if {[lindex $candidate 1] eq $group && [lsearch -exact -index 0 $chosen $name] < 0} {
      break
    }
  }
  lassign [centre [$block findInst $name]] x y
  lappend chosen [list $name $label $pins]
  lappend used_report "spare $label $name [[[$block findInst $name] getMaster] getName] $group [um [expr {abs($x - $near_x) + abs($y - $near_y)}]] $near"
}

# sources, read before any pin moves
set touched {}
set gone {}
set sources {}
foreach spare $chosen {
  lassign $spare name label pins
  foreach {pin source} $pins {
    if {[llength $source] == 2} {
      set net [[pin_of {*}$source] getNet]
      if {$net == "NULL"} {
        utl::error FLW 972 "metal ECO: $source has no net"
      }
      dict set sources $name $pin [$net getName]
    } else {
      dict set sources $name $pin $source
    }
  }
}

proc net_of {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# a pin taken off its net, with its shapes kept for the pruning of that net's wire
proc take_off {iterm} {
  set name [[$iterm getNet] getName]
  dict set ::touched $name 1
  foreach box [pin_boxes $iterm] {
    dict lappend ::gone $name $box
  }
  $iterm disconnect
}

# spare pins
# The tie net keeps the other spares' inputs, so its mark comes back once the pins have left it.
foreach spare $chosen {
  lassign $spare name label pins
  set inst [$block findInst $name]
  set group [lindex [regexp -inline "^spare_(.+)_([join $kinds |])_\[0-9\]+\$" $name] 1]
  set tie [$block findNet spare_${group}_low]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  dict for {pin source} [dict get $sources $name] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] != "NULL"} {
      take_off $iterm
    }
    $iterm connect [net_of $source]
    dict set touched $source 1
  }
  $tie setDoNotTouch 1
}

# loads onto the new nets
foreach load $patch_loads {
  lassign $load name pin net_name
  set iterm [pin_of $name $pin]
  if {[[$iterm getInst] isDoNotTouch]} {
    utl::error FLW 973 "metal ECO: load $name is dont_touch"
  }
  take_off $iterm
  $iterm connect [net_of $net_name]
  dict set touched $net_name 1
}

# old wiring of the touched nets
# A net keeps its wiring but for the pieces on the pins that it has lost. The route step adds the
# new connections and then takes off what is left hanging.
set touched [lsort [dict keys $touched]]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] == "NULL"} {
    continue
  }
  if {[dict exists $gone $name]} {
    lassign [prune_wire $net [dict get $gone $name] 0] pieces removed
    puts "metal ECO: $name keeps [expr {$pieces - $removed}] of its $pieces wire pieces"
  } else {
    puts "metal ECO: $name keeps its wiring"
  }
}

foreach line $used_report {
  puts "metal ECO: $line"
}
puts "metal ECO: [llength $touched] nets touched: [join $touched { }]"
write_list [file join $work spares_used.txt] $used_report
write_list [file join $work touched_nets.txt] $touched
write_db [file join $work patched.odb]
write_def [file join $work patched.def]
