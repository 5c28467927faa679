# spares ahead of the stitch, so that the spare flops join the chains
if {$::env(FLOW_SPARES)} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

set block [ord::get_db_block]
set chain_count 48
set chain_limit 400

# clock roots
# scan_clk reaches every flop through the test muxes, so it names no tree.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      set ::clock_port([get_full_name $source]) 1
    }
  }
}
array unset ::clock_port scan_clk

# The clock of a flop is traced back through buffers, gates and muxes to the clock
# ports it reaches. Clock gates and flops (the divider) are followed through their
# clock pin only, so lane gates stay in their root's tree.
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
      if {![$input isInputSignal] || [$input getNet] == "NULL"} {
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

# clock gate of each flop, or the free branch of its root
proc clock_branch {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {[regexp {^BUF} $master]} {
      return [clock_branch [[$inst findITerm A] getNet]]
    }
  }
  return free
}

set trees {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set roots [clock_roots [[$inst findITerm CLK] getNet]]
  if {[llength $roots] != 1} {
    utl::error FLW 930 "scan stitch: [$inst getName] reaches clock roots {$roots}"
  }
  set box [$inst getBBox]
  set flop [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$::env(FLOW_SCAN_ORDER) eq "gate"} {
    lappend flop [clock_branch [[$inst findITerm CLK] getNet]]
  }
  dict lappend trees [lindex $roots 0] $flop
}

# chains per tree
# Every tree gets enough chains for the length limit, and the rest go where the
# chains are longest.
set flop_total 0
set chains_by_tree {}
dict for {root flops} $trees {
  set flop_total [expr {$flop_total + [llength $flops]}]
  dict set chains_by_tree $root [expr {int(ceil([llength $flops] / double($chain_limit)))}]
}
set used [tcl::mathop::+ {*}[dict values $chains_by_tree]]
if {$used > $chain_count} {
  utl::error FLW 931 "scan stitch: $flop_total flops need $used chains of $chain_limit, over $chain_count"
}
while {$used < $chain_count} {
  set longest {}
  set longest_length 0
  dict for {root count} $chains_by_tree {
    set length [expr {[llength [dict get $trees $root]] / double($count)}]
    if {$length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr chains_by_tree $longest
  incr used
}

# location groups by recursive bisection, each walked in rows (release 1.1)
proc bisect {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $flops] * double($first) / $count))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc walk_rows {flops row_height} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
  }
  set order {}
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {!$east} {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set east [expr {!$east}]
  }
  return $order
}

# chains in clock gate order
# Consecutive flops share a clock gate wherever they can, because a hop from one gated branch
# to another sees the skew between the branches, and such hops took most of the hold buffers.
# The branches are visited in bands across the core by the middle of their flops, each branch
# is walked in rows, and the sequence of a tree is cut into its chains at equal lengths. A
# branch wider than a group is first cut by location, so that no walk sweeps a long row.
proc bisect_size {flops size} {
  if {[llength $flops] <= $size} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [bisect_size [lrange $sorted 0 [expr {$cut - 1}]] $size] [bisect_size [lrange $sorted $cut end] $size]]
}

proc gate_order {flops row_height band_height group_size} {
  set branches {}
  foreach flop $flops {
    dict lappend branches [lindex $flop 3] $flop
  }
  set groups {}
  set middles {}
  dict for {branch members} $branches {
    foreach group [bisect_size $members $group_size] {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / [llength $group]}]
      lappend middles [list [llength $groups] $x $y $branch]
      lappend groups $group
    }
  }

  # groups of one branch side by side stay together
  set order {}
  set previous ""
  set pending [walk_rows $middles $band_height]
  while {[llength $pending]} {
    set index 0
    if {$previous ne ""} {
      foreach middle $pending {
        if {[lindex $middle 3] eq $previous} {
          break
        }
        incr index
      }
      if {$index >= [llength $pending] || $index > 2} {
        set index 0
      }
    }
    set middle [lindex $pending $index]
    set pending [lreplace $pending $index $index]
    lappend order {*}[walk_rows [lindex $groups [lindex $middle 0]] $row_height]
    set previous [lindex $middle 3]
  }
  return $order
}

# spare flops beside their nearest flop
# Each spare follows the flop of its tree nearest to it, so that its hops stay short.
proc place_spares {order spares} {
  set followers {}
  foreach spare $spares {
    set best 0
    set best_distance {}
    set index 0
    foreach flop $order {
      set distance [expr {abs([lindex $flop 1] - [lindex $spare 1]) + abs([lindex $flop 2] - [lindex $spare 2])}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict lappend followers $best $spare
  }
  set placed {}
  set index 0
  foreach flop $order {
    lappend placed $flop
    if {[dict exists $followers $index]} {
      lappend placed {*}[dict get $followers $index]
    }
    incr index
  }
  return $placed
}

set spare_names {}
if {[info exists ::spare_flops]} {
  foreach name $::spare_flops {
    dict set spare_names $name 1
  }
}

set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_height [expr {4 * $site_height}]
set chains {}
dict for {root flops} $trees {
  set count [dict get $chains_by_tree $root]
  if {$::env(FLOW_SCAN_ORDER) eq "gate"} {
    set spares {}
    set others {}
    foreach flop $flops {
      if {[dict exists $spare_names [lindex $flop 0]]} {
        lappend spares $flop
      } else {
        lappend others $flop
      }
    }
    set order [place_spares [gate_order $others $row_height [expr {40 * $site_height}] 32] $spares]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {int(round([llength $order] * double($index) / $count))}]
      set last [expr {int(round([llength $order] * double($index + 1) / $count)) - 1}]
      lappend chains [list $root [lrange $order $first $last]]
    }
  } else {
    foreach group [bisect $flops $count] {
      lappend chains [list $root [walk_rows $group $row_height]]
    }
  }
}

# scan ports by height, chains by the height of their first flop
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  lappend ports [list $index [$box yMin]]
}
set ports [lsort -integer -index 1 $ports]
set chains [lsort -command {apply {{a b} {
  expr {[lindex [lindex $a 1 0] 2] - [lindex [lindex $b 1 0] 2]}
}}} $chains]

# stitch
# Each scan port gets a buffer of the kind the other ports have, placed at the west
# edge beside it, since the ports were buffered before the chains existed.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc port_buffer {port_name input_net output_net} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  regsub -all {\W} $port_name _ base
  set buffer [odb::dbInst_create $block $::port_buffer_master ${base}_buffer]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [[$block getCoreArea] xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# A spare flop's scan input and output pass cells of the stitch's own, kept with the nets between
# them and the spare. The repairs cannot pad a kept net, so hold padding into the spare lands ahead
# of its entry cell and padding from it lands behind its exit buffer, never on a spare's own net.
# The entry is a delay cell, so that the hop into a spare rarely needs padding at all.
proc spare_buffer {spare side net} {
  set block [ord::get_db_block]
  regsub {^spare_(.*)_flop$} [$spare getName] {\1} group
  set master [expr {$side eq "entry" ? "HB4xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_${side}_$group]
  set output [odb::dbNet_create $block scan_${side}_${group}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$spare getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  if {$side eq "exit"} {
    $net setDoNotTouch 1
  }
  return $output
}

set ::port_buffer_master NULL
foreach iterm [[[$block findBTerm bus_ready] getNet] getITerms] {
  if {[[$iterm getInst] getMaster] != "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::port_buffer_master [[$iterm getInst] getMaster]
  }
}
if {$::port_buffer_master == "NULL"} {
  utl::error FLW 933 "scan stitch: no port buffer found on bus_ready"
}

set report [open [file join $::env(WORK_HOME) scan_chains.txt] w]
puts $report "# chain tree length inversions scan_in scan_out, then the flops from scan_in to scan_out"
set lengths {}
foreach chain $chains port $ports {
  lassign $chain root flops
  set index [lindex $port 0]
  regsub -all {\W} "scan_in\[$index\]" _ base
  set previous [odb::dbNet_create $block ${base}_buffered]
  port_buffer "scan_in\[$index\]" [port_net "scan_in\[$index\]"] $previous
  foreach flop $flops {
    set inst [$block findInst [lindex $flop 0]]
    set spare [dict exists $spare_names [lindex $flop 0]]
    if {$spare} {
      set previous [spare_buffer $inst entry $previous]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    if {$spare} {
      $previous setDoNotTouch 1
    }
    set previous [[$inst findITerm QN] getNet]
    if {$spare} {
      set previous [spare_buffer $inst exit $previous]
    }
  }

  set out_term [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_term getNet]
  $out_term disconnect
  if {$tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  regsub -all {\W} "scan_out\[$index\]" _ base
  set out_net [odb::dbNet_create $block ${base}_buffered]
  $out_term connect $out_net
  port_buffer "scan_out\[$index\]" $previous $out_net

  set length [llength $flops]
  lappend lengths $length
  puts $report "chain $index $root $length $length scan_in\[$index\] scan_out\[$index\]"
  foreach flop $flops {
    puts $report "  [lindex $flop 0]"
  }
  puts "scan stitch: chain [format %2d $index] on $root, $length flops"
}
close $report
global_connect

puts "scan stitch: $flop_total flops in [llength $chains] chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long"
dict for {root count} $chains_by_tree {
  puts "scan stitch: $root [llength [dict get $trees $root]] flops in $count chains"
}
if {[tcl::mathfunc::max {*}$lengths] > $chain_limit} {
  utl::error FLW 932 "scan stitch: a chain is over $chain_limit flops"
}

# read registers in their pair's channel, from release 1.5
if {[info exists ::env(FLOW_READ_CHANNEL)] && $::env(FLOW_READ_CHANNEL)} {
  source [file join [file dirname [info script]] read_registers.tcl]
}

# port buffers beside their pins, from release 1.5
if {[info exists ::env(FLOW_PORT_BUFFERS)] && $::env(FLOW_PORT_BUFFERS) eq "pin"} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
