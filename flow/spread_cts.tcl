source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

# cells taken out before the tree, one name a line
if {[info exists ::env(SPREAD_DROP)] && $::env(SPREAD_DROP) ne ""} {
  set channel [open $::env(SPREAD_DROP)]
  set dropped 0
  foreach name [split [read $channel] "\n"] {
    set inst [$block findInst $name]
    if {$name ne "" && $inst != "NULL"} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  close $channel
  puts "spread: $dropped cells taken out"
}

# the tree stage up to the tree, as the flow runs it
source [file join [file dirname [info script]] cts_pre.tcl]
if {[info exists ::env(SPREAD_NO_LATENCY)] && $::env(SPREAD_NO_LATENCY)} {
  unset_clock_latency $sram_clocks
  unset_clock_latency $pipe_clocks
  puts "spread: SRAM and PIPE latency requests removed"
}
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set options $::env(CTS_ARGS)
if {[info exists ::env(SPREAD_CTS_ARGS)]} {
  lappend options {*}$::env(SPREAD_CTS_ARGS)
}
clock_tree_synthesis {*}$options
estimate_parasitics -placement

# buffers, latency and slew by clock
set channel [open $::env(SPREAD_REPORT) w]
foreach clock {core_pll pclk ring_clk} {
  set buffers 0
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr buffers
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set arrivals {}
  set slews {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  set line [format "spread: %-8s %5d buffers  latency %6.1f to %6.1f ps  largest slew %5.1f ps" $clock $buffers \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
  puts $line
  puts $channel $line
}
close $channel
