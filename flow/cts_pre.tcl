set block [ord::get_db_block]
source [file join [file dirname [info script]] report_timing_stage.tcl]

# clock wires estimated on M5
# The tree is routed from M4 up, and M5 has 19 ohm/um against the platform's clock
# estimate of 51, which would build a deeper and later tree than the routes need.
set_wire_rc -clock -layer M5

# clock gates beside their sinks
# The placer leaves clock gates where their enables pull them, some over 100 um from the
# registers they clock. Each goes to the middle of its sinks, so that its branch stays
# short.
# From release 1.7 only the SRAM gates move, since they must rest beside their macro's clock
# pins. Moved in among their registers, the logic gates let the tree builder meet its own slew
# aim on some placements and not on others, and where it met it, it built the 20 ps SRAM and
# PIPE requests below with a further level of buffers before every other register (1,872
# buffers in place of 1,154 from one netlist). Left by their enables, within 60 um of their
# registers on the 625 ps netlist, they gave the eased tree on every placement tried.
proc drives_sram {output} {
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set sram_gates_only [expr {[info exists ::env(FLOW_SPREAD_FIX)] && $::env(FLOW_SPREAD_FIX)}]
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    continue
  }
  if {$sram_gates_only && ![drives_sram $output]} {
    continue
  }
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
  }
  if {$sinks} {
    $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
  }
}
# scan enable tree
# Placement repair strings the scan enable through up to 18 buffers and inverters. It is rebuilt as a
# tree of four levels by location, each buffer at the middle of what it drives, and
# kept from later repairs. The enable is held in every mode, so it needs no balance.
# Loads are gathered through the buffers, delay cells and inverter pairs that repair
# inserted. A load behind an odd count of inverters would need the inverted enable, which
# no scan pin takes, so it stops the flow.
proc scan_enable_loads {net inverted buffers_name {port_buffer NULL}} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      if {$inst ne $port_buffer} {
        lappend buffers $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[scan_enable_loads [$output getNet] [expr {$inverted ^ [string match *INV $kind]}] buffers]
        }
      }
    } elseif {$inverted} {
      utl::error FLW 940 "scan enable tree: [$inst getName] takes the inverted enable"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Groups of at most the given size, cut in proportion along the wider side.
proc split_by_location {items size} {
  set count [expr {int(ceil([llength $items] / double($size)))}]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {int(round([llength $sorted] * double($count / 2) / $count))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_location [lrange $sorted $cut end] $size]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set port_net $scan_enable
set port_buffer NULL
# From release 1.5 the port buffer stays at its pin and the tree hangs from its output.
if {[info exists ::env(FLOW_PORT_BUFFERS)] && $::env(FLOW_PORT_BUFFERS) eq "pin"} {
  foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[odb::dbIntProperty_find $inst port_buffer] != "NULL"} {
      set scan_enable [[$inst findITerm Y] getNet]
      set port_buffer $inst
    }
  }
}
# whole enable from the port net
# Global placement's repair can leave several buffers and some loads on the port net, and the port
# buffer stage then takes one of those buffers as the port buffer. From release 1.7 the loads are
# gathered from the port net through every cell on it but the port buffer, so that all of them
# join the tree and the port buffer is left alone on the port net.
set whole_enable [expr {[info exists ::env(FLOW_SCAN_ENABLE_WHOLE)] && $::env(FLOW_SCAN_ENABLE_WHOLE)}]
set old_buffers {}
if {$whole_enable} {
  set loads [scan_enable_loads $port_net 0 old_buffers $port_buffer]
} else {
  set loads [scan_enable_loads $scan_enable 0 old_buffers]
}
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  set output_net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {$output_net != {} && $output_net != "NULL"} {
    odb::dbNet_destroy $output_net
  }
}

set items {}
foreach iterm $loads {
  set box [$iterm getBBox]
  lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level 0
foreach {group_size cell} {24 BUFx4_ASAP7_75t_R 12 BUFx8_ASAP7_75t_R 12 BUFx12f_ASAP7_75t_R 12 BUFx16f_ASAP7_75t_R} {
  set next {}
  set index 0
  foreach group [split_by_location $items $group_size] {
    # buffer and net take different names, since a netlist reader refuses a cell named like a wire
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
    [$buffer findITerm Y] connect $net
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $scan_enable
}
global_connect
set_dont_touch [get_nets scan_en_tree_*]
puts "cts: scan enable tree of $level levels for [llength $loads] pins, [llength $old_buffers] buffers replaced"

# root net kept
# The net from the port buffer to the root is kept from the repairs too, since a buffer there would
# take the tree off the port buffer again.
if {$whole_enable && $port_buffer != "NULL"} {
  set port_cells {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_cells [[$iterm getInst] getName]
    }
  }
  if {$port_cells ne [list [$port_buffer getName]]} {
    utl::error FLW 943 "scan enable tree: the port net holds $port_cells beside the port buffer"
  }
  $scan_enable setDoNotTouch 1
  puts "cts: scan enable tree hangs from [$port_buffer getName], alone on the port net"
}
detailed_placement

# input port buffers
# Sign-off wants a buffer at every data port that switches. Timing repair may remove
# the buffers that the scan stitch put on scan_in, and inputs under case analysis got
# none when the ports were buffered, so each data input gets one here and keeps it.
# Clock ports are roots of the trees, and scan_clk is a clock in SHIFT alone.
set clock_ports {scan_clk}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    regsub -all {\W} [$bterm getName] _ base
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name ${base}_port -net_name ${base}_port
  }
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}

# divider clocked at the pin
# The tree would balance the divider flop with the registers, and the HALF clock would
# then pass the tree twice. A flop whose output reaches the clock input of a clock
# gate is taken off the tree here and put back on the port's own net after it.
set ::divider_clocks {}
foreach divider [clock_dividers] {
  set clock_pin [$divider findITerm CLK]
  lappend ::divider_clocks [list [$divider getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "cts: [llength $::divider_clocks] divider flops taken off the tree: [lmap entry $::divider_clocks {lindex $entry 0}]"

# SRAM clock pins early
# The tree builds a latency set on a clock pin as skew. The macros are clocked 20 ps
# ahead of the registers, which gives their inputs part of the 55 ps of hold and the
# SRAM read more time, and stays well inside the 60 ps of skew.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clocks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  }
}
set_clock_latency -20 $sram_clocks
puts "cts: [llength $sram_clocks] SRAM clock pins set 20 ps early"

# PIPE input registers early
# Their inputs may change right at the mean clock arrival, and the tree's derates alone take
# about 30 ps of hold from them, which cost a delay cell on nearly every PIPE bit. Clocked 20 ps
# ahead of the rest of pclk, as the SRAMs are, they stay well inside the port skew limit.
set pipe_clocks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT" || ![regexp {^pipe_rx_} [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm CLK] != "NULL"} {
        lappend pipe_clocks [get_pins [$inst getName]/CLK]
      }
    }
  }
}
set pipe_clocks [lsort -unique $pipe_clocks]
set_clock_latency -20 $pipe_clocks
puts "cts: [llength $pipe_clocks] PIPE input register clock pins set 20 ps early"
