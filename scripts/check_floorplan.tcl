read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# A target that a release misses stands in its pending list with its reason (tb/pending for
# releases 1.1 to 1.4, the release's own copy from release 1.5 on, FLOW_PENDING). Its check still
# runs and prints OPEN, and fails again once the row is gone.
set pending_file [expr {[info exists ::env(FLOW_PENDING)] ? $::env(FLOW_PENDING) : "tb/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(floorplan:\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $channel
} else {
  puts "FAIL pending list $pending_file missing"
  incr failures
}
puts "pending list: $pending_file"

proc check {ok message {key ""}} {
  global failures pending pending_file
  if {$ok} {
    puts "PASS $message"
  } elseif {$key ne "" && [dict exists $pending $key]} {
    puts "OPEN $message ($pending_file $key: [dict get $pending $key])"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flow settings
set config [open flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $config
# signals may start at M2, since M1 carries the rails; the top layer is M7
check [expr {$setting(MIN_ROUTING_LAYER) in {M1 M2} && $setting(MAX_ROUTING_LAYER) == "M7"}] \
  "routing layers $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER)"
check [expr {$setting(CORE_UTILIZATION) == 57}] "utilization setting $setting(CORE_UTILIZATION)%"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
check [expr {abs($ratio - 2.0) < 0.005}] [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]

# starting utilization from the synthesized netlist
set netlist [open $::env(FLOW_NETLIST)]
set text [read $netlist]
close $netlist
set synthesized 0.0
foreach {match master} [regexp -all -line -inline {^\s*(\w+)\s+\\?\S+\s*\($} $text] {
  set lef_master [[ord::get_db] findMaster $master]
  if {$lef_master != "NULL"} {
    set synthesized [expr {$synthesized + [um [$lef_master getWidth]] * [um [$lef_master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * $synthesized / $core_area}]
# within one point in releases 1.1 to 1.4, within half a point from release 1.5 (FLOW_START_TOLERANCE)
set tolerance [expr {[info exists ::env(FLOW_START_TOLERANCE)] ? $::env(FLOW_START_TOLERANCE) : 1.0}]
check [expr {abs($start - 57.0) <= $tolerance}] [format "starting utilization %.2f%% (%.1f um2 of %.1f um2), within %.1f point of 57%%" $start $synthesized $core_area $tolerance] \
  floorplan:starting_utilization

# macros
set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 16}] "[llength $macros] macros"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$inst getOrient] == "R0"}] "$name orientation [$inst getOrient]"
  check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && ([$box yMin] - [$core yMin]) % [[[lindex [$block getRows] 0] getSite] getHeight] == 0}] \
    "$name at ([um [$box xMin]], [um [$box yMin]]) on the manufacturing and row grid"
  check [expr {[$inst getPlacementStatus] == "FIRM" || [$inst getPlacementStatus] == "LOCKED"}] "$name fixed"
}

# keep-outs
# No standard cell may overlap a macro widened by its halo.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x \
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] in the keep-out of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells in macro keep-outs"

# pin sides and order
# PIPE pins stand under their lane column and bus slots over theirs, lane 0 westmost.
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

set column [expr {[$core dx] / 16.0}]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  set box [pin_box $name]
  if {$box == {}} {
    puts "  $name not placed"
    incr misplaced
    continue
  }
  set edge [pin_edge $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
  set lane {}
  regexp {\[(\d+)\]} $name -> bit
  switch -glob $name {
    pipe_rx_data* {set want south ; set lane [expr {$bit / 64}]}
    pipe_rx_status* {set want south ; set lane [expr {$bit / 3}]}
    pipe_power_down* {set want south ; set lane [expr {$bit / 2}]}
    pipe_rx_valid* - pipe_rx_elec_idle* - pipe_rx_standby* {set want south ; set lane $bit}
    pclk - pclk_rst_n - pipe_rate {set want south}
    bus_data* {set want north ; set lane [expr {($bit / 8) % 16}]}
    bus_* - sts_* - core_pll - core_rst_n {set want north}
    default {set want west}
  }
  set ok [expr {$edge == $want}]
  if {$ok && $lane != {}} {
    set ok [expr {$x >= $lane * $column && $x <= ($lane + 1) * $column}]
  } elseif {$ok && $want != "west"} {
    set ok [expr {abs($x - 8 * $column) <= 0.5 * $column}]
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "  $name on the $edge edge at x [format %.3f [um $x]] um, wanted $want[expr {$lane != {} ? " in column $lane" : ""}]"
    }
  }
}
check [expr {$misplaced == 0}] "$misplaced ports off their edge or column"

# scan chains
# Each chain is walked from its scan_in port through SI and QN, across repeaters, to its
# scan_out port. Its flops' clocks are traced back to one functional clock port.
proc clock_root {net} {
  global root_of
  set key [$net getName]
  if {[info exists root_of($key)]} {
    return $root_of($key)
  }
  set root_of($key) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[lsearch {core_pll pclk ring_clk} [$bterm getName]] >= 0} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set clock [$driver findITerm CLK]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL" && ($clock == "NULL" || $input == $clock)} {
        lappend roots {*}[clock_root [$input getNet]]
      }
    }
  }
  set root_of($key) [lsort -unique $roots]
  return $root_of($key)
}

proc scan_path {net depth} {
  if {[lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_out*] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI"} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set output [repeater_output $iterm]
    if {$output != "NULL" && [scan_path $output [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc repeater_output {iterm} {
  if {![$iterm isInputSignal]} {
    return NULL
  }
  set inputs 0
  set output NULL
  foreach term [[$iterm getInst] getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
    } elseif {[$term isOutputSignal]} {
      set output [$term getNet]
    }
  }
  return [expr {$inputs == 1 ? $output : "NULL"}]
}

set chains 0
set longest 0
set bad_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set trees {}
  set ended 0
  while {$net != "NULL" && $length <= 2000} {
    set out [$block findBTerm "scan_out\[$index\]"]
    if {[$out getNet] == $net} {
      set ended 1
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI"} {
        incr length
        lappend trees {*}[clock_root [[$inst findITerm CLK] getNet]]
        set next [[$inst findITerm QN] getNet]
        break
      }
      set output [repeater_output $iterm]
      if {$output != "NULL" && $next == "NULL" && [scan_path $output 3]} {
        set next $output
      }
    }
    set net $next
  }
  set trees [lsort -unique $trees]
  set longest [expr {max($longest, $length)}]
  if {!$ended || $length == 0 || $length > 400 || [llength $trees] != 1} {
    incr bad_chains
    puts "  chain $index: $length flops, clock trees {$trees}, [expr {$ended ? "ends" : "does not reach"}] at scan_out\[$index\]"
  }
}
check [expr {$chains == 48}] "$chains scan chains"
check [expr {$bad_chains == 0}] "$bad_chains chains broken, over 400 flops or across clock trees (longest $longest)"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
