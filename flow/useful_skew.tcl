# useful skew, from release 1.7
# A register or clock gate whose paths in are short of the target, while its paths out keep far
# more, is clocked later by one buffer on its clock pin. Sign-off times skew inside one clock as
# the flow does, so this needs no exception. The shift is kept within the domain's skew bar and,
# for registers on port paths, within sign-off's 30 ps of the mean clock arrival.
set ::skew_target [expr {[info exists ::env(FLOW_CLOSURE_TARGET)] ? $::env(FLOW_CLOSURE_TARGET) : 50}]
set ::skew_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# late clock arrival at a pin in the slow scene, as the trees' bars take it
proc skew_latency {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(core_pll \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [list $early $late]
}

proc skew_worst {options} {
  set path [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack {*}$options] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

# clock pins of the registers that a sink clocks: itself, or a gate's registers
# The tree may put buffers between a gate and its registers.
proc skew_registers {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    return [list $inst]
  }
  set registers {}
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend registers $load
      }
    }
  }
  return $registers
}

# the gate above a register, through the tree's buffers, or none
proc skew_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc skew_slacks {inst} {
  set ends {}
  set starts {}
  foreach register [skew_registers $inst] {
    set name [$register getName]
    lappend starts [get_pins $name/CLK]
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D ENA}} {
        lappend ends [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend ends [get_pins [$inst getName]/ENA]
  }
  return [list [skew_worst [list -to $ends]] [skew_worst [list -from $starts]]]
}

proc skew_arrivals {inst} {
  set times {}
  foreach register [skew_registers $inst] {
    set time [skew_latency [get_pins [$register getName]/CLK]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# one buffer on the sink's clock pin, the one that leaves the best of its paths in and out
# A sink is taken only where its paths out keep 20 ps more than its paths in.
proc skew_delay {inst window port_limit mean} {
  set block [ord::get_db_block]
  if {![llength [skew_arrivals $inst]]} {
    return 0
  }
  lassign [skew_slacks $inst] before_in before_out
  if {$before_in >= $::skew_target || $before_out - $before_in < 20.0} {
    return 0
  }
  set clock_pin [get_pins [$inst getName]/CLK]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell [lindex $::skew_cells 0] -load_pins $clock_pin -buffer_name skew \
    -net_name skew_clock -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  $inst setDoNotTouch $kept
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name $buffer
  }
  set buffer [get_cells $buffer_name]
  set buffer_inst [$block findInst $buffer_name]
  [[$buffer_inst findITerm Y] getNet] setSigType CLOCK
  set best ""
  foreach cell $::skew_cells {
    replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
    lassign [skew_slacks $inst] in out
    set times [skew_arrivals $inst]
    set late [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
    set offsets [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0 - $mean}}]
    if {$late > $window || ($port_limit ne "" && [tcl::mathfunc::max {*}$offsets] > $port_limit)} {
      continue
    }
    set gain [expr {min($in, $out) - min($before_in, $before_out)}]
    if {$gain > 0 && ($best eq "" || $gain > [lindex $best 1])} {
      set best [list $cell $gain $in $out]
    }
  }
  if {$best eq ""} {
    set input [[$buffer_inst findITerm A] getNet]
    set output [[$buffer_inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $input
    $inst setDoNotTouch $kept
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $output
    return 0
  }
  replace_cell $buffer [lindex [get_lib_cells */[lindex $best 0]] 0]
  $buffer_inst setDoNotTouch 1
  puts "useful skew: [$inst getName] in [format %+.1f $before_in] to [format %+.1f [lindex $best 2]] ps, out [format %+.1f $before_out] to [format %+.1f [lindex $best 3]] ps, [lindex $best 0]"
  return 1
}

proc skew_core_mean {} {
  set times {}
  foreach pin [all_registers -rise_clock core_pll -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet [get_full_name $cell]/GCLK]]} {
      continue
    }
    # an SRAM's clock pin counts toward the domain's skew, not toward the registers' mean
    if {[get_property $cell is_macro]} {
      set time [skew_latency $pin]
      if {$time ne ""} {
        lappend ::skew_lates [lindex $time 1]
      }
      continue
    }
    # the divider, the rate mux, their reset synchronizer and the edge marker sit ahead of the tree
    if {[regexp {^u_clock_reset\.(u_core_div2|u_rate_mux|u_pll_rst_sync|core_edge)} [get_full_name $cell]]} {
      continue
    }
    set time [skew_latency $pin]
    if {$time ne ""} {
      lappend times [expr {([lindex $time 0] + [lindex $time 1]) / 2.0}]
      lappend ::skew_lates [lindex $time 1]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Sinks are the gates of the slot and output registers and every core register that ends a path
# short of the target. The latest register may come to 50 ps after the domain's earliest sink, which
# may be an SRAM's clock pin that the tree clocks early, since the 60 ps bar counts those pins too.
# The 10 ps left are for routing: against this stage's estimate, the routed layout clocks the SRAM
# pins up to 12 ps earlier and a register behind a buffer added here only about 3 ps earlier, since
# that buffer's delay is mostly its own.
proc skew_sinks {} {
  set block [ord::get_db_block]
  set ::skew_lates {}
  set mean [skew_core_mean]
  set window [expr {[tcl::mathfunc::min {*}$::skew_lates] + 50.0}]
  set clock_ports {scan_clk scan_en test_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_registers {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set gates {}
  set registers {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::skew_target] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set gate [skew_gate_of $inst]
    if {$gate ne "" && [regexp {u_(slot|held)_gate\.u_icg$} [$gate getName]]} {
      dict set gates [$gate getName] $gate
    } else {
      dict set registers [$inst getName] $inst
    }
  }
  set delayed 0
  dict for {name inst} [dict merge $gates $registers] {
    set port_limit ""
    foreach register [skew_registers $inst] {
      if {[dict exists $port_registers [$register getName]]} {
        set port_limit 20.0
      }
    }
    incr delayed [skew_delay $inst $window $port_limit $mean]
  }
  puts "useful skew: $delayed of [expr {[dict size $gates] + [dict size $registers]}] gates and registers delayed, mean [format %.1f $mean] ps, latest allowed [format %.1f $window] ps"
}
