# The flop that drives a clock input, through inverters or buffers
proc clock_source_register {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] != "NULL"} {
      return ""
    }
    if {[$inst findITerm CLK] != "NULL"} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [clock_source_register [$inst findITerm A]]
    }
  }
  return ""
}

# Flops whose output clocks a clock gate
proc clock_dividers {} {
  set dividers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm GCLK] != "NULL"} {
      set divider [clock_source_register [$inst findITerm CLK]]
      if {$divider != ""} {
        lappend dividers $divider
      }
    }
  }
  return $dividers
}

# Timing of a stage: setup at the slow corner, hold at the fast one, clock latency and
# skew, and the worst paths. Figures go to the log and to the stage's report file.

proc report_stage_timing {stage report_file} {
  set channel [open $report_file w]
  foreach {check scene} {max slow min fast} {
    set kind [expr {$check == "max" ? "setup" : "hold"}]
    foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $check -scene $scene -path_group $group \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
        set slack [get_property $path slack]
        if {$worst == "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst == ""} {
        continue
      }
      set line [format "%s: %-5s %-4s %-12s WNS %8.1f ps  TNS %10.1f ps  %5d failing" \
        $stage $kind $scene $group $worst $total $failing]
      puts $line
      puts $channel $line
    }
  }
  close $channel

  # Latency is the late arrival at the slow corner, derate included. Skew here is the
  # spread of those arrivals over the registers. SRAM clock pins are listed apart, since
  # the write port has no output and is no register to the timer. Dividers are clocked
  # at the pin, ahead of the tree, and left out.
  set skipped [lmap divider [clock_dividers] {get_pins [$divider getName]/CLK}]
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    }
  }
  set channel [open $report_file a]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival != "" && $arrival != "INF" && [lsearch -exact $sram_pins $pin] < 0 \
          && [lsearch -exact $skipped $pin] < 0} {
        lappend registers $arrival
      }
    }
    set macros {}
    foreach pin $sram_pins {
      if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $name] >= 0} {
        lappend macros [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set line [format "%s: clock %-8s registers %5d  latency %6.1f to %6.1f ps, mean %6.1f, spread %5.1f ps" \
      $stage $name [llength $registers] $low $high $mean [expr {$high - $low}]]
    if {[llength $macros]} {
      set macro_mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
      append line [format ";  %d SRAM pins %6.1f to %6.1f ps, %.1f ps ahead of the mean" [llength $macros] \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [expr {$mean - $macro_mean}]]
    }
    puts $line
    puts $channel $line
  }
  close $channel

  report_clock_latency -scene slow -digits 1 >> $report_file
  report_clock_skew -scene slow -digits 1 >> $report_file
  report_clock_skew -hold -scene fast -digits 1 >> $report_file
  report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1 -format end >> $report_file
  report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1 -format end >> $report_file
  report_checks -path_delay max -scene slow -fields {fanout cap slew} -digits 1 >> $report_file
  report_checks -path_delay min -scene fast -fields {fanout cap slew} -digits 1 >> $report_file
}
