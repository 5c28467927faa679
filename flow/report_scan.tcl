read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  if {$net == "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock gate above a clock pin, or the free branch of its root
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return free
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc branch_kind {branch} {
  if {$branch eq "free"} {
    return free
  }
  if {[regexp {(u_[a-z_]+_gate)} $branch -> kind]} {
    return $kind
  }
  return $branch
}

# The string ahead of a scan input or port is walked back through buffers, delay cells and
# inverters to the pin that drives it. Hold buffers are told by the name the repair gives them.
proc scan_source {net} {
  set hold 0
  set other 0
  set inverters 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      set port [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "open"}]
      return [list port $port $hold $other $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master -> kind] || [$inst findITerm A] == "NULL"} {
      return [list pin [$inst getName] $hold $other $inverters [[$driver getMTerm] getName]]
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
    } else {
      incr other
    }
    if {[string match *INV $kind]} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain table
set chains {}
set members {}
set stream [open $::env(SCAN_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) \d+ \d+ (\S+) (\S+)} $line -> index root scan_in scan_out]} {
    dict set chains $index [list $root $scan_in $scan_out]
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    dict lappend members $index $name
  }
}
close $stream

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# hops
set faults 0
proc fault {message} {
  incr ::faults
  if {$::faults <= 20} {
    puts "scan: fault: $message"
  }
}

set classes {}
set crossing_pairs {}
set wiring 0
set spare_hops 0
set spare_hold 0
set spare_wiring 0
set spare_longest 0
set lengths {}
set tree_lengths {}
set hold_total 0
set other_total 0
dict for {index chain} $chains {
  lassign $chain root scan_in scan_out
  set flops [dict get $members $index]
  lappend lengths [llength $flops]
  dict lappend tree_lengths $root [llength $flops]
  set previous ""
  set previous_branch ""
  set previous_place {}
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      fault "chain $index lists $name, which the database lacks"
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
      fault "chain $index holds $name ($master), not a scan flop"
      continue
    }
    if {[regexp {_sync\.stage} $name]} {
      fault "chain $index holds synchronizer stage $name"
    }
    dict incr scan_flops $name
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source hold other inverters
    set expected [expr {$previous eq "" ? $scan_in : $previous}]
    if {$source ne $expected} {
      fault "chain $index: $name/SI comes from $source, not $expected"
    }
    if {$inverters % 2} {
      fault "chain $index: $name/SI behind $inverters inverters"
    }
    incr hold_total $hold
    incr other_total $other
    set branch [branch_of [$inst findITerm CLK]]
    set place [centre $inst]
    if {$previous ne ""} {
      set from [branch_kind $previous_branch]
      set to [branch_kind $branch]
      if {$previous_branch eq $branch} {
        set class [expr {$branch eq "free" ? "free to free" : "same gate"}]
      } elseif {$from eq "free"} {
        set class "free to gate"
      } elseif {$to eq "free"} {
        set class "gate to free"
      } elseif {$from eq $to} {
        set class "gate to gate, same kind"
      } else {
        set class "gate to gate, other kind"
      }
      set distance [expr {abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
      set wiring [expr {$wiring + $distance}]
      dict update classes $class entry {
        if {![info exists entry]} {
          set entry {0 0 0 0}
        }
        lassign $entry count buffered buffers length
        set entry [list [incr count] [expr {$buffered + ($hold > 0)}] [expr {$buffers + $hold}] [expr {$length + $distance}]]
      }
      if {$previous_branch ne $branch} {
        dict incr crossing_pairs "$from -> $to"
      }
      if {[string match spare_* $name] || [string match spare_* $previous]} {
        incr spare_hops
        incr spare_hold $hold
        set spare_wiring [expr {$spare_wiring + $distance}]
        set spare_longest [expr {max($spare_longest, $distance)}]
      }
    }
    set previous $name
    set previous_branch $branch
    set previous_place $place
  }
  set port [$block findBTerm $scan_out]
  if {$port == "NULL"} {
    fault "chain $index: no port $scan_out"
    continue
  }
  lassign [scan_source [$port getNet]] kind source hold other inverters
  if {$source ne $previous} {
    fault "chain $index: $scan_out comes from $source, not $previous"
  }
  if {$inverters % 2} {
    fault "chain $index: $scan_out behind $inverters inverters"
  }
}

dict for {name count} $scan_flops {
  if {$count != 1} {
    fault "$name is in $count chains"
  }
}

# figures
set flop_count [tcl::mathop::+ {*}$lengths]
puts "scan: [dict size $chains] chains, $flop_count flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long"
dict for {root list} $tree_lengths {
  puts "scan: $root [llength $list] chains, [tcl::mathop::+ {*}$list] flops, [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list] long"
}
puts [format "scan: flop to flop wiring %.1f mm (Manhattan)" [expr {double($wiring) / $dbu / 1000}]]
puts "scan: hold buffers on scan inputs $hold_total, other buffers and inverters $other_total"
puts [format "scan: hops at spare flops %d, %.2f mm, longest %.1f um, hold buffers on them %d" $spare_hops \
  [expr {double($spare_wiring) / $dbu / 1000}] [expr {double($spare_longest) / $dbu}] $spare_hold]
puts [format "scan: %-26s %6s %9s %8s %8s" hop hops buffered buffers "mean um"]
set crossing 0
set crossing_buffers 0
foreach class {"same gate" "free to free" "gate to gate, same kind" "gate to gate, other kind" "gate to free" "free to gate"} {
  if {![dict exists $classes $class]} {
    continue
  }
  lassign [dict get $classes $class] count buffered buffers length
  puts [format "scan: %-26s %6d %9d %8d %8.1f" $class $count $buffered $buffers [expr {double($length) / $count / $dbu}]]
  if {$class ni {"same gate" "free to free"}} {
    incr crossing $count
    incr crossing_buffers $buffers
  }
}
puts "scan: hops across gated branches $crossing, hold buffers on them $crossing_buffers"
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $crossing_pairs] 0 19] {
  puts [format "scan:   %-40s %6d" $pair $count]
}
if {$faults} {
  utl::error FLW 960 "scan: $faults faults between the chain table and the database"
}
puts "scan: every chain traced from scan_in to scan_out as listed"
