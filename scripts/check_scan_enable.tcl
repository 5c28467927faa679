set layout $::env(SCAN_ENABLE_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(SCAN_ENABLE_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc count_of {count word} {
  return "$count $word[expr {$count == 1 ? "" : "s"}]"
}

proc describe {inst} {
  return "[$inst getName] ([[$inst getMaster] getName])"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
  return [expr {[string match scan_en_buffer_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# port net
set bterm [$block findBTerm scan_en]
if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
  puts "FAIL scan enable: no scan_en port or net"
  puts "scan enable check: FAIL"
  exit 1
}
set port_net [$bterm getNet]
set port_cells {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_cells [$iterm getInst]
  }
}
set port_buffer NULL
if {[llength $port_cells] == 1 && [string match BUF* [[[lindex $port_cells 0] getMaster] getName]]} {
  set port_buffer [lindex $port_cells 0]
}
set names [lmap inst [lrange $port_cells 0 3] {describe $inst}]
check {$port_buffer != "NULL"} \
  "scan enable: the port net holds [count_of [llength $port_cells] cell] ([join $names {, }][expr {[llength $port_cells] > 4 ? ", ..." : ""}]), exactly one buffer required"

# loads from the port
# Each load keeps the cells on its way from the port. The tree's own buffers at the end of that way
# are its depth, and the cells ahead of them must be the port buffer alone.
set loads {}
set stack [list [list $port_net {} 0]]
while {[llength $stack]} {
  set stack [lassign $stack entry]
  lassign $entry net way inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] != "NULL"} {
      set inverts [string match *INV* [[$inst getMaster] getName]]
      lappend stack [list [output_net $inst] [concat $way [list $inst]] [expr {$inverted ^ $inverts}]]
    } else {
      lappend loads [list $iterm $way $inverted]
    }
  }
}

set on_tree 0
set off_tree 0
set inverted_loads 0
set depths {}
set heads [dict create]
set roots [dict create]
set branches [dict create]
set kinds [dict create]
set reached [dict create]
foreach load $loads {
  lassign $load iterm way inverted
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  dict set reached "[$inst getName]/$pin" 1
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} master
  regsub {x\w+$} $master {} family
  dict incr kinds "$family/$pin"
  incr inverted_loads $inverted
  set depth 0
  for {set index [expr {[llength $way] - 1}]} {$index >= 0 && [is_tree_buffer [lindex $way $index]]} {incr index -1} {
    incr depth
  }
  set head [lrange $way 0 end-$depth]
  if {$depth == 0} {
    incr off_tree
    # the first cell after the port buffer, or the net that the load is on
    set branch [expr {[llength $way] ? "output" : "port"}]
    foreach cell $way {
      if {$cell ne $port_buffer} {
        set branch [describe $cell]
        break
      }
    }
    dict incr branches $branch
    continue
  }
  incr on_tree
  lappend depths $depth
  dict incr roots [[lindex $way end-[expr {$depth - 1}]] getName]
  dict incr heads [join [lmap cell $head {describe $cell}] " > "]
}

# every SE pin in the design
# The rate mux gates take a tied-off SE by design, since scan must not open them, and are no load.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set se_pins 0
set tied_pins {}
set unreached {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm == "NULL"} {
    continue
  }
  if {[$iterm getNet] != "NULL" && [tied [$iterm getNet]]} {
    lappend tied_pins "[$inst getName]/SE"
    continue
  }
  incr se_pins
  if {![dict exists $reached "[$inst getName]/SE"]} {
    lappend unreached "[$inst getName]/SE"
  }
}

set tree_buffers 0
foreach inst [$block getInsts] {
  incr tree_buffers [is_tree_buffer $inst]
}

set kind_text [join [lmap {kind count} [dict get $kinds] {format "%d %s" $count $kind}] ", "]
puts "scan enable: [llength $loads] loads from the port ($kind_text), $on_tree on the tree, $off_tree off it"
puts "scan enable: [count_of $tree_buffers "tree buffer"], [count_of [dict size $roots] root], [count_of [llength $tied_pins] "SE pin"] tied off ([join $tied_pins {, }])"
if {[llength $depths]} {
  set low [tcl::mathfunc::min {*}$depths]
  set high [tcl::mathfunc::max {*}$depths]
  puts "scan enable: tree depth [expr {$low == $high ? $low : "$low to $high"}] buffers from its root to a load"
}
dict for {head count} $heads {
  if {$head eq ""} {
    puts "scan enable: [count_of $count load] on a tree that hangs from the port net"
  } else {
    puts "scan enable: [count_of $count load] reach the tree through $head"
  }
}
foreach {branch count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $branches]] {
  if {$branch eq "port"} {
    puts "scan enable: [count_of $count load] off the tree on the port net"
  } elseif {$branch eq "output"} {
    puts "scan enable: [count_of $count load] off the tree on the port buffer's output"
  } else {
    puts "scan enable: [count_of $count load] off the tree behind $branch"
  }
}

check {[llength $loads] > 0} "scan enable: loads found"
check {$off_tree == 0} "scan enable: [count_of $off_tree load] off the tree"
check {[dict size $roots] == 1} "scan enable: [count_of [dict size $roots] "tree root"], one required"
set single_head [expr {[dict size $heads] == 1 && [lindex [dict keys $heads] 0] eq [expr {$port_buffer == "NULL" ? "" : [describe $port_buffer]}]}]
check {$single_head} "scan enable: the tree hangs from the port buffer's output alone"
check {$inverted_loads == 0} "scan enable: [count_of $inverted_loads load] with the inverted enable"
check {[llength $unreached] == 0} \
  "scan enable: [llength $unreached] of $se_pins SE pins not driven from scan_en[expr {[llength $unreached] ? " ([lindex $unreached 0], ...)" : ""}]"
check {[llength $loads] == $se_pins} "scan enable: [llength $loads] loads against $se_pins SE pins that are not tied off"

if {$failures} {
  puts "scan enable check: FAIL, $failures failed"
  exit 1
}
puts "scan enable check: PASS"
