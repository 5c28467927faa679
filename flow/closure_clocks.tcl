foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db $::env(FLOW_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(FLOW_REPORT_DIR)
file mkdir $out

# modes and parasitics as the class report reads them
set extracted [expr {[info exists ::env(FLOW_PARASITICS)] && $::env(FLOW_PARASITICS) eq "extract"}]
set modes {}
foreach {mode sdc} $::env(FLOW_MODE_SDCS) {
  set mode [string toupper $mode]
  lappend modes $mode
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
if {$extracted} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
foreach {mode sdc} $::env(FLOW_MODE_SDCS) {
  set_mode [string toupper $mode]
  source $sdc
  set_propagated_clock [all_clocks]
}

# clock arrival of a pin, midway between early and late, in ps
# A register off every clock in the scene gives an empty string.
proc clock_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# registers of each port class
# A register is on a port's path when the port reaches its D pin through logic alone, or its clock
# pin reaches the port. Clock and scan ports are left out, since scan is held in both modes.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc data_ports {direction pattern} {
  set ports {}
  foreach port [get_ports -quiet $pattern -filter "direction == $direction"] {
    set name [get_full_name $port]
    if {$name in $::clock_ports || [string match scan_* $name] || $name eq "test_mode"} {
      continue
    }
    lappend ports $port
  }
  return $ports
}

proc port_registers {direction ports} {
  set cells {}
  foreach port $ports {
    if {$direction eq "input"} {
      set found [get_fanout -from $port -endpoints_only -flat]
    } else {
      set found [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $found {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[llength [get_pins -quiet $cell/CLK]] && ![llength [get_pins -quiet $cell/GCLK]]} {
        dict set cells $cell 1
      }
    }
  }
  return [lmap name [dict keys $cells] {get_pins $name/CLK}]
}

set port_classes [list \
  [list "bus_ready in" input bus_ready] \
  [list "bus_data, bus_valid out" output {bus_data* bus_valid}] \
  [list "status in" input sts_txq_depth*] \
  [list "status out" output sts_*] \
  [list "PIPE in" input pipe_rx_*] \
  [list "PIPE out" output pipe_*] \
  [list "ring in" input ring_in*] \
  [list "ring out" output ring_out*] \
]
set missing {}
proc class_pins {} {
  set found {}
  foreach entry $::port_classes {
    lassign $entry name direction pattern
    set pins [port_registers $direction [data_ports $direction $pattern]]
    if {![llength $pins]} {
      lappend ::missing "port class $name matches no register"
    }
    dict set found $name $pins
  }
  return $found
}

# every rising-edge register of each clock, as the budgets' mean takes them
# Macros and the cells that drive a clock (gates, the divider) are left out.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend registers $pin
  }
}

set channel [open [file join $out clocks.txt] w]
foreach mode $modes {
  set_mode $mode
  set class_pins [class_pins]
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set arrivals {}
    foreach pin $registers {
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        set time [clock_arrival $pin $scene $name]
        if {$time ne ""} {
          dict set arrivals $name [get_full_name $pin] $time
        }
      }
    }
    set means {}
    dict for {clock pins} $arrivals {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $clock $mean
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $channel [join [list tree $mode $corner $clock [llength $times] [format %.1f $low] [format %.1f $high] \
        [format %.1f $mean] [format %.1f [expr {$high - $low}]]] \t]
    }

    # each port class against its clock's mean
    dict for {name pins} $class_pins {
      set worst ""
      foreach pin $pins {
        foreach clock [dict keys $arrivals] {
          set key [get_full_name $pin]
          if {![dict exists $arrivals $clock $key]} {
            continue
          }
          set gap [expr {[dict get $arrivals $clock $key] - [dict get $means $clock]}]
          if {$worst eq "" || abs($gap) > abs([lindex $worst 0])} {
            set worst [list $gap $clock $key]
          }
        }
      }
      if {$worst eq ""} {
        lappend missing "$mode $corner port class $name has no clocked register"
        continue
      }
      lassign $worst gap clock key
      puts $channel [join [list ports $mode $corner $name [llength $pins] $clock [format %+.1f $gap] $key] \t]
    }

    # the bus port registers of each slot, against the mean of their own clock
    set gaps {}
    dict for {clock pins} $arrivals {
      dict for {key time} $pins {
        dict set gaps $key [expr {$time - [dict get $means $clock]}]
      }
    }
    set bus_pins [concat [dict get $class_pins "bus_ready in"] [dict get $class_pins "bus_data, bus_valid out"]]
    for {set slot 0} {$slot < 16} {incr slot} {
      set slot_gaps {}
      foreach pin $bus_pins {
        set key [get_full_name $pin]
        if {[string match "u_bus_out.g_slot\\\[$slot\\\].*" [string map {\\ {}} $key]] && [dict exists $gaps $key]} {
          lappend slot_gaps [dict get $gaps $key]
        }
      }
      if {![llength $slot_gaps]} {
        lappend missing "$mode $corner slot $slot has no clocked bus port register"
        continue
      }
      puts $channel [join [list slot $mode $corner $slot [llength $slot_gaps] [format %+.1f [tcl::mathfunc::min {*}$slot_gaps]] \
        [format %+.1f [tcl::mathfunc::max {*}$slot_gaps]]] \t]
    }
  }
}
close $channel

if {[llength $missing]} {
  foreach line $missing {
    puts "closure clocks: $line"
  }
  error "closure clocks: [llength $missing] classes match nothing"
}
puts "closure clocks: done"
