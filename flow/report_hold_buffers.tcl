read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

# hold buffer strings by the pin they end at
# Each buffer counts once, under the first pin past its string and the driver before it.
proc string_end {inst} {
  while {1} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set next [lindex $loads 0]
    if {$next == "" || ![string match hold* [[$next getInst] getName]]} {
      return $next
    }
    set inst [$next getInst]
  }
}

proc string_start {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return "port [regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]"
    }
    if {![string match hold* [[$driver getInst] getName]]} {
      return "[regsub {x[0-9p].*} [[[$driver getInst] getMaster] getName] {}]/[[$driver getMTerm] getName]"
    }
    set inst [$driver getInst]
  }
}

set classes {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set end [string_end $inst]
  if {$end == ""} {
    set sink "output port"
  } elseif {[[[$end getInst] getMaster] isBlock]} {
    set sink "SRAM [regsub {_in.*} [[$end getMTerm] getName] {}]"
  } else {
    set sink "[regsub {x[0-9p].*} [[[$end getInst] getMaster] getName] {}]/[[$end getMTerm] getName]"
  }
  dict incr classes "$sink from [string_start $inst]"
}
puts "hold buffers: $total in [file tail $::env(FLOW_DATABASE)]"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "%6d  %s" $count $class]
}
