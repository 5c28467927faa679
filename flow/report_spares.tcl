read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(FLOW_DATABASE)]]

# cells as created
set planned {}
set groups {}
set stream [open $::env(SPARE_CELLS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^group (\S+) (\S+) (\S+) (\S+) (\S+) ?(\S*)} $line -> group unit root x y path]} {
    dict set groups $group [list $unit $root $x $y $path]
  } elseif {[regexp {^  (\S+) (\S+)(.*)$} $line -> name master pins]} {
    set connections {}
    foreach pin $pins {
      lassign [split $pin =] mterm net
      dict set connections $mterm $net
    }
    dict set planned $name [list $group $master $connections]
  }
}
close $stream

# chain neighbours
set after {}
set before {}
set places {}
set previous ""
set stream [open $::env(SCAN_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) \S+ (\d+) \d+ (\S+) (\S+)} $line -> chain length scan_in scan_out]} {
    set previous $scan_in
    set position 0
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    incr position
    dict set before $name $previous
    dict set after $previous $name
    dict set after $name $scan_out
    dict set places $name [list $chain $position $length]
    set previous $name
  }
}
close $stream

set faults 0
proc fault {message} {
  incr ::faults
  puts "spares: fault: $message"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# cells between a pin and what drives it, and the pin or port at the start
proc source_of {net} {
  set cells {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [list [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "open"}] $cells]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst findITerm A] == "NULL"} {
      return [list [$inst getName] $cells]
    }
    lappend cells [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

# clock path from a clock pin up to the root net of its tree
proc clock_path {net root} {
  set cells {}
  while {[$net getName] ne $root} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list 0 $cells]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list 0 $cells]
    }
    lappend cells [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return [list 1 $cells]
}

set resized 0
set missing 0
set loose 0
set buffered 0
set clock_drivers {}
set flop_rows {}
set moves {}
set padding 0
dict for {name entry} $planned {
  lassign $entry group master connections
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    fault "$name is gone"
    incr missing
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fault "$name is [[$inst getMaster] getName], created as $master"
    incr resized
  }
  lassign [dict get $groups $group] unit root x y
  lassign [$inst getLocation] inst_x inst_y
  lappend moves [expr {abs($inst_x / double($dbu) - $x) + abs($inst_y / double($dbu) - $y)}]
  set flop [string match *_flop $name]
  if {!$flop || $stage ni {2_floorplan 3_place}} {
    if {![$inst isDoNotTouch]} {
      fault "$name is not kept from the repairs"
      incr loose
    }
  }
  if {$stage ni {2_floorplan 3_place} && [$inst getPlacementStatus] ne "LOCKED"} {
    fault "$name is not locked in place"
    incr loose
  }

  # pins against their nets as created
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net == "NULL" ? "" : [$net getName]}]
    set created [expr {[dict exists $connections $mterm] ? [dict get $connections $mterm] : ""}]
    if {$flop && $mterm in {CLK SE SI QN}} {
      continue
    }
    if {$net_name ne $created} {
      fault "$name/$mterm on {$net_name}, created on {$created}"
      incr buffered
    }
  }
  if {!$flop} {
    continue
  }

  # spare flop: clock from its root through tree buffers alone
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [clock_path $clock_net [dict get $connections CLK]] reached cells
  if {!$reached} {
    fault "$name/CLK does not reach [dict get $connections CLK] through tree buffers: $cells"
  }
  foreach cell $cells {
    if {![string match clkbuf* $cell]} {
      fault "$name/CLK passes $cell, which is no tree buffer"
    }
  }
  set leaf [expr {[llength $cells] ? [lindex $cells 0] : "root"}]
  if {$leaf ne "root"} {
    dict incr clock_drivers [regsub {_ASAP7.*} [[[$block findInst $leaf] getMaster] getName] {}]
  }

  # scan enable from the port, through buffers alone
  lassign [source_of [[$inst findITerm SE] getNet]] source cells
  if {$source ne "scan_en"} {
    fault "$name/SE comes from $source"
  }

  # scan input and output through the stitch's own cells alone
  if {![dict exists $before $name]} {
    fault "$name is in no chain"
    continue
  }
  regsub {^spare_(.*)_flop$} $name {\1} group_name
  set si_net [[$inst findITerm SI] getNet]
  set driver [driver_of $si_net]
  set actual [expr {$driver eq "" ? "none" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  if {$actual ne "scan_entry_$group_name/Y"} {
    fault "$name/SI driven by $actual, not by scan_entry_$group_name"
    incr buffered
  }
  set qn_net [[$inst findITerm QN] getNet]
  set loads {}
  foreach iterm [$qn_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$loads ne [list scan_exit_$group_name/A]} {
    fault "$name/QN drives {$loads}, not scan_exit_$group_name alone"
    incr buffered
  }
  foreach net [list $si_net $qn_net] {
    if {![$net isDoNotTouch]} {
      fault "$name: net [$net getName] is not kept"
    }
  }
  foreach side {entry exit} {
    set cell [$block findInst scan_${side}_$group_name]
    if {$cell == "NULL" || ![$cell isDoNotTouch]} {
      fault "$name: scan_${side}_$group_name is gone or not kept"
    }
  }

  # the flops before and after, past any padding
  set entry [$block findInst scan_entry_$group_name]
  if {$entry != "NULL"} {
    lassign [source_of [[$entry findITerm A] getNet]] source cells
    set expected [dict get $before $name]
    if {[string match scan_in* $expected]} {
      regsub -all {\W} $expected _ base
      set expected ${base}_buffer
    }
    if {$source ne $expected && $expected ni $cells} {
      fault "scan_entry_$group_name comes from $source, expected $expected"
    }
    incr padding [llength [lsearch -all $cells hold*]]
  }
  set next [dict get $after $name]
  if {![string match scan_out* $next]} {
    lassign [source_of [[[$block findInst $next] findITerm SI] getNet]] source cells
    if {[lindex $cells end] ne "scan_exit_$group_name"} {
      fault "$next/SI comes from $source through {$cells}, not from scan_exit_$group_name"
    }
    incr padding [llength [lsearch -all $cells hold*]]
  }

  lassign [dict get $places $name] chain position length
  lappend flop_rows [list $group $chain $position $length [dict get $before $name] $next $leaf]
}

# tie nets carry spare pins alone
set foreign 0
foreach net [$block getNets] {
  if {![string match spare_*_low [$net getName]]} {
    continue
  }
  if {![$net isDoNotTouch]} {
    fault "tie net [$net getName] is not kept"
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $planned [[$iterm getInst] getName]]} {
      fault "[[$iterm getInst] getName] sits on [$net getName]"
      incr foreign
    }
  }
}

# cells that no plan lists
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    fault "[$inst getName] is not in the plan"
  }
}

puts [format "spares %s: %d groups, %d cells, %d gone, %d of another master, %d not kept, %d with other connections, %d foreign pins on tie nets" \
  $stage [dict size $groups] [dict size $planned] $missing $resized $loose $buffered $foreign]
puts [format "spares %s: distance from the group's origin, mean %.2f um, largest %.2f um" $stage \
  [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]
if {[dict size $clock_drivers]} {
  puts "spares $stage: spare flop leaves [lsort -stride 2 -index 0 $clock_drivers]"
}
foreach row $flop_rows {
  lassign $row group chain position length from to leaf
  puts "spares $stage: flop of $group chain $chain flop $position of $length, after $from, before $to, leaf $leaf"
}
puts "spares $stage: hold buffers ahead of the entry cells and behind the exit buffers $padding"

# table for the integration notes
if {[info exists ::env(SPARE_TABLE)]} {
  set table [open $::env(SPARE_TABLE) w]
  puts $table ".. list-table::"
  puts $table "   :header-rows: 1"
  puts $table ""
  foreach heading {Group Unit "Place (um)" Cells "Tie net" "Flop clock" "Flop chain"} {
    puts $table [expr {$heading eq "Group" ? "   * - $heading" : "     - $heading"}]
  }
  set boxes {}
  set counts {}
  dict for {name entry} $planned {
    set group [lindex $entry 0]
    set box [[$block findInst $name] getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $group $edges
    dict incr counts $group
  }
  foreach row $flop_rows {
    lassign $row group chain position length from to leaf
    lassign [dict get $groups $group] unit root x y path
    lassign [lmap value [dict get $boxes $group] {format %.2f [expr {double($value) / $dbu}]}] x0 y0 x1 y1
    puts $table "   * - ``$group``"
    puts $table "     - ``$path``"
    puts $table "     - $x0, $y0 to $x1, $y1"
    puts $table "     - [dict get $counts $group] (``spare_${group}_*``)"
    puts $table "     - ``spare_${group}_low``"
    puts $table "     - $root, ``$leaf``"
    puts $table "     - $chain, $position of $length"
  }
  close $table
}

if {$faults} {
  utl::error FLW 961 "spares: $faults faults against the cells as created"
}
