load_timing
worst_slacks start
write_list [file join $work start_cells.txt] [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}]

# patch from the new netlist
set patch [read_list $::env(ECO_PATCH)]

set ::new_nets {}
proc patch_net {reference} {
  set block [ord::get_db_block]
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set name [lindex $reference 1]
      if {![dict exists $::new_nets $name]} {
        set net_name eco_[regsub -all {\W} $name _]
        while {[$block findNet $net_name] != "NULL"} {
          append net_name _
        }
        dict set ::new_nets $name [odb::dbNet_create $block $net_name]
      }
      return [dict get $::new_nets $name]
    }
    pin {
      lassign $reference kind inst_name pin
      set inst [$block findInst [db_name $inst_name]]
      if {$inst == "NULL" || [$inst findITerm $pin] == "NULL"} {
        utl::error FLW 970 "eco functional: leaf $inst_name/$pin is not in the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block eco_[regsub -all {\W} $inst_name/$pin _]]
        $iterm connect $net
      }
      return $net
    }
    net {
      lassign $reference kind net_name driver_name
      set net [$block findNet [db_name $net_name]]
      set driver NULL
      if {$net != "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
      }
      if {$driver == "NULL" || [$driver getName] != [db_name $driver_name]} {
        utl::error FLW 971 "eco functional: net $net_name is not driven by $driver_name in the database"
      }
      return $net
    }
    port {
      # an input port's buffer output, where the port has one
      set bterm [$block findBTerm [lindex $reference 1]]
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  utl::error FLW 972 "eco functional: bad reference $reference"
}

# flops kept off the chains
# The synchronizer, divider and clock-mux wrappers keep their registers off the chains, read from
# the RTL as the scan swap reads them.
set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]
set keep_patterns {}
set sources [glob -nocomplain [file join $rtl_dir *.v]]
foreach module {cell_sync cell_reset_sync cell_clock_mux cell_clock_div2 clock_reset} {
  set channel [open [file join $rtl_dir $module.v]]
  set text [read $channel]
  close $channel
  set registers {}
  foreach {match name} [regexp -all -inline {\mreg\s+(?:\[[^\]]*\]\s*)?(\w+)} $text] {
    lappend registers $name
  }
  foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set parameters {(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?}
    foreach {match instance} [regexp -all -inline "\\m$module\\s*$parameters\(\\w+\)\\s*\\(" $text] {
      foreach register $registers {
        lappend keep_patterns "(^|\[./\])${instance}\[./\]${register}(\\W|\$)"
      }
    }
  }
}

# new cells
set gate_names {}
set new_names {}
set registers {}
set scan_flops {}
foreach line $patch {
  switch [lindex $line 0] {
    register {
      lassign $line kind name master source_kind source source_pin
      set master_name $master
      set keep 0
      foreach pattern $keep_patterns {
        if {[regexp $pattern $name]} {
          set keep 1
        }
      }
      if {!$keep && [regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $master -> drive suffix]} {
        set master_name SDFH$drive$suffix
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [db_name $name]]
      if {$inst == "NULL"} {
        utl::error FLW 973 "eco functional: cannot add $master_name $name"
      }
      if {[string match SDFH* $master_name]} {
        lappend scan_flops $inst
      }
      lappend new_names [$inst getName]
      lappend registers [list $inst $source_kind $source $source_pin]
    }
    gate {
      lassign $line kind name master
      set inst_name eco_[regsub -all {\W} $name _]
      while {[$block findInst $inst_name] != "NULL"} {
        append inst_name _
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
      dict set gate_names $name $inst
      lappend new_names $inst_name
    }
  }
}

# connections
set touched {}
set endpoints {}
foreach line $patch {
  switch [lindex $line 0] {
    connect {
      set name [lindex $line 1]
      set inst [expr {[dict exists $gate_names $name] ? [dict get $gate_names $name] : [$block findInst [db_name $name]]}]
      set net [patch_net [lrange $line 3 end]]
      [$inst findITerm [lindex $line 2]] connect $net
      lappend touched [$net getName]
    }
    endpoint {
      lassign $line kind name pin
      set inst [$block findInst [db_name $name]]
      if {$inst == "NULL"} {
        utl::error FLW 974 "eco functional: changed register $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      $iterm disconnect
      set net [patch_net [lrange $line 3 end]]
      $iterm connect $net
      lappend touched [$net getName] [$old_net getName]
      lappend endpoints [list [$inst getName] $pin $old_net]
    }
    gone {
      puts "eco functional: register [lindex $line 1] is gone from the new netlist and stays in place"
    }
  }
}
set new_names [lsort $new_names]

# dead gates
# Old gates left without loads are removed, back to the registers. Registers, macros, port
# buffers, clock network cells and physical cells stay.
proc removable {inst} {
  if {[is_register $inst] || [[$inst getMaster] getType] != "CORE" || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] == "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [load_count $net]} {
      return 0
    }
  }
  return 1
}
set swept {}
set queue [lmap endpoint $endpoints {[lindex $endpoint 2] getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net == "NULL" || [load_count $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![removable $inst]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net == "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$pin isOutputSignal]} {
        lappend outputs $pin_net
      } else {
        lappend inputs $pin_net
      }
    }
    lappend swept [$inst getName]
    set inputs [lmap input $inputs {$input getName}]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
    }
    lappend touched {*}$inputs
    lappend queue {*}$inputs
  }
}
puts "eco functional: [llength $new_names] cells added, [llength $swept] dead gates removed"

# clocks
# A new flop takes the leaf net nearest to it among those that its branch already drives
# through buffers alone, so the tree gains no cell.
proc leaf_nets {source_net} {
  set leaves {}
  set queue [list $source_net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] == "CLK" && ![string match ICG* $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# start places
# Each new cell starts at the mean of its nets' other pins, old pins fixed, for a few rounds.
set moving {}
foreach name $new_names {
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net == "NULL" || [$net isSpecial] || $pin in {CLK SE SI}} {
      continue
    }
    lappend nets $net
  }
  dict set moving $name $nets
}
set die [$block getDieArea]
set positions {}
dict for {name nets} $moving {
  dict set positions $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
set net_points {}
dict for {name nets} $moving {
  foreach net $nets {
    set key [$net getName]
    if {[dict exists $net_points $key]} {
      continue
    }
    set points {}
    set others {}
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[dict exists $moving [$other getName]]} {
        lappend others [$other getName]
      } else {
        lappend points [center $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    dict set net_points $key [list $points $others]
  }
}
proc spread {moving positions net_points pinned} {
  for {set round 0} {$round < 30} {incr round} {
    set next $positions
    dict for {name nets} $moving {
      if {$name in $pinned} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net $nets {
        lassign [dict get $net_points [$net getName]] points others
        foreach point $points {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
        foreach other $others {
          if {$other == $name} {
            continue
          }
          lassign [dict get $positions $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set next $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
    set positions $next
  }
  return $positions
}
set positions [spread $moving $positions $net_points {}]

# Each new flop takes the leaf nearest to where its data would put it, and then moves most of
# the way to the flops that the leaf already clocks, so its clock wire stays short.
set leaves {}
set pinned {}
foreach register $registers {
  lassign $register inst source_kind source source_pin
  if {$source_kind == "port"} {
    set source_net [[$block findBTerm $source] getNet]
  } else {
    set source_inst [$block findInst [db_name $source]]
    if {$source_inst == "NULL"} {
      utl::error FLW 975 "eco functional: clock source $source of [$inst getName] is not in the database"
    }
    set source_net [[$source_inst findITerm $source_pin] getNet]
  }
  lassign [dict get $positions [$inst getName]] x y
  set best {}
  foreach leaf [leaf_nets $source_net] {
    lassign [center [net_driver $leaf]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best == {}} {
    utl::error FLW 976 "eco functional: no leaf of $source reaches a flop for [$inst getName]"
  }
  set leaf [lindex $best 1]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
      incr count
    }
  }
  dict set positions [$inst getName] [list [expr {int((3 * $sum_x / $count + $x) / 4)}] [expr {int((3 * $sum_y / $count + $y) / 4)}]]
  dict set leaves [$inst getName] $leaf
  lappend pinned [$inst getName]
}
set positions [spread $moving $positions $net_points $pinned]
dict for {name position} $positions {
  set inst [$block findInst $name]
  $inst setLocation {*}$position
  $inst setPlacementStatus PLACED
}

# legal places in free sites
lift_fillers
place_new $new_names
check_placement
set removed [restore_fillers $new_names]
puts "eco functional: [llength $removed] filler cells removed under new cells"

set hung {}
foreach register $registers {
  set inst [lindex $register 0]
  set leaf [dict get $leaves [$inst getName]]
  set driver [net_driver $leaf]
  lassign [center $inst] x y
  lassign [center $driver] leaf_x leaf_y
  [$inst findITerm CLK] connect $leaf
  lappend touched [$leaf getName]
  lappend hung [list [$inst getName] [$driver getName] [$leaf getName] [format %.1f [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]]]
}

# scan enable
# A new scan flop takes the scan enable leaf of the nearest old scan flop, as the port alone
# cannot drive it. The tree's nets are marked do-not-touch, so the mark is lifted to connect.
set old_scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact -sorted $new_names [$inst getName]] < 0} {
    lappend old_scan_flops [list $inst {*}[center $inst]]
  }
}
foreach inst $scan_flops {
  lassign [center $inst] x y
  set best {}
  foreach flop $old_scan_flops {
    lassign $flop other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  set enable [[[lindex $best 1] findITerm SE] getNet]
  set held [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$inst findITerm SE] connect $enable
  $enable setDoNotTouch $held
  lappend touched [$enable getName]
}

# scan chains
# The clock root of a flop is found as the stitch finds it, and each new scan flop goes into the
# hop of a chain on that root that it lengthens least.
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    if {[get_property $clock_source is_port]} {
      set ::clock_port([get_full_name $clock_source]) 1
    }
  }
}
array unset ::clock_port scan_clk
proc clock_roots {net} {
  global root_cache clock_port
  set key [$net getName]
  if {[info exists root_cache($key)]} {
    return $root_cache($key)
  }
  set root_cache($key) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[info exists clock_port([$bterm getName])]} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set clock_input {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL" && [[$input getMTerm] getName] == "CLK"} {
        set clock_input $input
      }
    }
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] == "NULL" || [[$input getNet] isSpecial]} {
        continue
      }
      if {$clock_input != {} && $input != $clock_input} {
        continue
      }
      lappend roots {*}[clock_roots [$input getNet]]
    }
  }
  set root_cache($key) [lsort -unique $roots]
  return $root_cache($key)
}

set chains {}
set chain_lines {}
foreach line [read_list $::env(ECO_CHAINS)] {
  if {[string match #* $line]} {
    continue
  }
  if {[lindex $line 0] == "chain"} {
    set index [lindex $line 1]
    dict set chains $index [list [lindex $line 2] {} [lindex $line 5] [lindex $line 6]]
  } else {
    set entry [dict get $chains $index]
    lset entry 1 [concat [lindex $entry 1] [list [string trim $line]]]
    dict set chains $index $entry
  }
}
set chain_limit 400
set stitched {}
foreach inst $scan_flops {
  set roots [clock_roots [[$inst findITerm CLK] getNet]]
  if {[llength $roots] != 1} {
    utl::error FLW 977 "eco functional: [$inst getName] reaches clock roots {$roots}"
  }
  lassign [center $inst] x y
  set best {}
  dict for {index chain} $chains {
    lassign $chain root flops
    if {$root != [lindex $roots 0] || [llength $flops] >= $chain_limit} {
      continue
    }
    for {set position 1} {$position < [llength $flops]} {incr position} {
      lassign [center [$block findInst [lindex $flops [expr {$position - 1}]]]] ax ay
      lassign [center [$block findInst [lindex $flops $position]]] bx by
      set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
      if {$best == {} || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
    }
  }
  if {$best == {}} {
    utl::error FLW 978 "eco functional: no chain on [lindex $roots 0] takes [$inst getName]"
  }
  lassign $best cost index position
  set flops [lindex [dict get $chains $index] 1]
  set next [$block findInst [lindex $flops $position]]
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  set output [[$inst findITerm QN] getNet]
  if {$output == "NULL"} {
    set output [odb::dbNet_create $block eco_[regsub -all {\W} [$inst getName] _]_qn]
    [$inst findITerm QN] connect $output
  }
  [$next findITerm SI] connect $output
  lappend touched [$scan_net getName] [$output getName]
  set entry [dict get $chains $index]
  lset entry 1 [linsert $flops $position [$inst getName]]
  dict set chains $index $entry
  lappend stitched [list [$inst getName] $index [lindex $flops [expr {$position - 1}]] [$next getName]]
}

# records for the later steps and the report
set lines {"# chain tree length inversions scan_in scan_out, then the flops from scan_in to scan_out"}
dict for {index chain} $chains {
  lassign $chain root flops scan_in scan_out
  lappend lines "chain $index $root [llength $flops] [llength $flops] $scan_in $scan_out"
  foreach flop $flops {
    lappend lines "  $flop"
  }
}
write_list [file join $work scan_chains.txt] $lines
write_list [file join $work new_cells.txt] $new_names
write_list [file join $work added_flops.txt] [lmap register $registers {[lindex $register 0] getName}]
write_list [file join $work swept_cells.txt] $swept
write_list [file join $work removed_fillers.txt] $removed
write_list [file join $work clock_leaves.txt] $hung
write_list [file join $work stitched.txt] $stitched
write_list [file join $work changed_registers.txt] [lmap endpoint $endpoints {lrange $endpoint 0 1}]
foreach name $new_names {
  foreach net [signal_nets [$block findInst $name]] {
    lappend touched [$net getName]
  }
}
write_list [file join $work touched_nets.txt] [lsort -unique [lmap name $touched {
  expr {[$block findNet $name] == "NULL" ? [continue] : $name}
}]]
orfs_write_db $::env(ECO_OUTPUT)
