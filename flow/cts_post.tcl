source [file join [file dirname [info script]] report_timing_stage.tcl]

if {$::env(FLOW_SPARES)} {
  source [file join [file dirname [info script]] spare_keep.tcl]
}

# divider beside the rate mux
# The tree builder moves the FULL side's clock gate and the merge of the rate mux to
# the root of the tree. The divider goes back on the port's own net, and it and the
# cells of its divided clock follow that gate there. The HALF gate takes the FULL
# gate's size, so that HALF adds only the divider to the FULL insertion.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The divider and the inverter behind it are the strongest SLVT cells of their kind,
# since together they are all that HALF adds to the tree.
set divider_master DFFHQNx3_ASAP7_75t_SL
set divider_inverter INVx4_ASAP7_75t_SL
set block [ord::get_db_block]
foreach entry $::divider_clocks {
  lassign $entry inst_name net_name
  set divider [$block findInst $inst_name]
  set port_net [$block findNet $net_name]
  [$divider findITerm CLK] connect $port_net

  set moved [list $divider]
  set half_gate ""
  set nets [list [[$divider findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] != "NULL" && [[$iterm getMTerm] getName] == "CLK"} {
        set half_gate $inst
        lappend moved $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend moved $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] == "CLK"} {
        lappend moved $inst
      }
    }
  }
  if {$half_gate == ""} {
    utl::error FLW 941 "divider $inst_name clocks no clock gate"
  }

  set merge_input [lindex [clock_loads [[$half_gate findITerm GCLK] getNet]] 0]
  set full_gate ""
  foreach iterm [[$merge_input getInst] getITerms] {
    if {[$iterm isInputSignal] && $iterm != $merge_input && [$iterm getNet] != "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] findITerm GCLK] != "NULL"} {
          set full_gate [$driver getInst]
        }
      }
    }
  }
  if {$full_gate == ""} {
    utl::error FLW 942 "no second clock gate beside [$half_gate getName]"
  }
  $half_gate swapMaster [$full_gate getMaster]
  $divider swapMaster [[ord::get_db] findMaster $divider_master]
  foreach inst $moved {
    if {[string match INV* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $divider_inverter]
    }
  }
  lassign [$full_gate getLocation] x y
  foreach inst [lsort -unique $moved] {
    $inst setLocation $x $y
    lappend ::rate_mux_cells $inst
  }
  puts "cts: [llength [lsort -unique $moved]] cells of the rate mux moved beside [$full_gate getName], [$half_gate getName] is now [[$full_gate getMaster] getName]"
}

# clock root fed where it draws
# The core root buffers and the rate mux draw the most current in the block. On release 1.8's layout
# the tree builder left them at the west end of a row segment beside an SRAM's halo, 5.3 um from the
# segment's first VSS stripe on M5, and sign-off read 2.13% of static drop on VSS there. With
# FLOW_ROOT_FEED they move onto the M5 VSS stripe nearest the FULL gate that crosses its row segment,
# at least 3 um inside it, so that the cells find room on both sides of the stripe.
if {$::env(FLOW_ROOT_FEED)} {
  lassign [$full_gate getLocation] gate_x gate_y
  set segment ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $gate_y && $gate_y < [$box yMax] && [$box xMin] <= $gate_x && $gate_x <= [$box xMax]} {
      set segment [list [expr {[$box xMin] + 3000}] [expr {[$box xMax] - 3000}]]
    }
  }
  if {$segment == ""} {
    utl::error FLW 945 "no row holds [$full_gate getName]"
  }
  set stripe ""
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M5" || [$box yMin] > $gate_y || [$box yMax] < $gate_y} {
        continue
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$middle < [lindex $segment 0] || $middle > [lindex $segment 1]} {
        continue
      }
      if {$stripe == "" || abs($middle - $gate_x) < abs($stripe - $gate_x)} {
        set stripe $middle
      }
    }
  }
  if {$stripe == ""} {
    utl::error FLW 944 "no M5 VSS stripe crosses the row segment of [$full_gate getName]"
  }
  set root_cells [lsort -unique [concat $::rate_mux_cells [list $full_gate]]]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] inst_x inst_y
    if {[string match clkbuf_0_* [$inst getName]] && abs($inst_x - $gate_x) < 15000 && abs($inst_y - $gate_y) < 15000} {
      lappend root_cells $inst
    }
  }
  foreach inst $root_cells {
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation [expr {$stripe - [[$inst getMaster] getWidth] / 2}] $inst_y
  }
  puts [format "cts: %d root and rate mux cells moved onto the VSS stripe at x %.3f um, %.3f um from the FULL gate" \
    [llength $root_cells] [expr {$stripe / 1000.0}] [expr {($stripe - $gate_x) / 1000.0}]]
}

# test mux selects strong
# The tree builder moves each test mux to its root, so its select inverter can be left far
# from it. test_mode holds that net constant in every mode and no repair sizes it, so the
# inverter takes a strong size here.
foreach inst [$block getInsts] {
  if {[string match *_test_mux.u_select_inv [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
  }
}

# test_mode port buffer strong
# The same net runs from the west edge to all three muxes, about 155 um to the pclk mux, and
# sign-off read 0.329 ns at that mux with the port buffer at BUFx4.
set test_mode_net [[$block findBTerm test_mode] getNet]
foreach iterm [$test_mode_net getITerms] {
  set port_buffer [$iterm getInst]
  $port_buffer setDoNotTouch 0
  $port_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  $port_buffer setDoNotTouch 1
}

# scan clock port buffer
# scan_clk runs from its port on the west edge to the three test muxes, which the tree
# builder places at the roots of their trees, up to 150 um away. A strong buffer at the
# port keeps the slew at the muxes under the limit.
set scan_clock_net [[$block findBTerm scan_clk] getNet]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$scan_clock_net getName]] \
  -buffer_name scan_clk_port -net_name scan_clk_port
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports scan_clk]] -filter "direction == input"]]
detailed_placement

# rate mux kept beside the root
# From release 1.3 the cells moved above are locked once legal. Left free, the repairs
# below moved the HALF gate 28 um from the divider on the first 1.3 layouts, which took
# HALF's core insertion from about 382 to 446 ps of its 450.
if {$::env(FLOW_LOCK_RATE_MUX)} {
  foreach inst $::rate_mux_cells {
    $inst setPlacementStatus FIRM
  }
}

# constraints with the built tree
# The port budgets count from the mean clock arrival, which is known only now, so the
# mode's constraints are read again. The flow's own SDC path is unset at this step.
set ::clock_tree_built 1
source $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_before_repair [file join $::env(REPORTS_DIR) 4_cts_before_repair.txt]

# port nets kept from the repairs
# From release 1.6 the net between each port and its port buffer is dont_touch, not the buffer
# alone. Hold repair may start its delay at any driver of a path, the input port included, and
# in release 1.5 it put a delay cell there ahead of 13 PIPE input buffers. The mark is saved
# with the design, so the later stages keep it.
if {$::env(FLOW_HOLD_PORT_NETS)} {
  set port_nets 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[odb::dbIntProperty_find [$iterm getInst] port_buffer] != "NULL"} {
        $net setDoNotTouch 1
        incr port_nets
        break
      }
    }
  }
  puts "cts: $port_nets port nets dont_touch"
}

# 1.6 GHz closure, from release 1.7
set closure [expr {[info exists ::env(FLOW_CLOSURE)] && $::env(FLOW_CLOSURE)}]
if {$closure} {
  source [file join [file dirname [info script]] closure.tcl]
  closure_before_repair
}

# timing repair
# Hold repair pads only the ends that miss the margin. Setup is repaired to the margin that
# the release sets, ahead of the routes' cost and the power recovery's guard.
repair_timing_helper -setup_margin $::env(FLOW_REPAIR_SETUP_MARGIN) \
  {*}[expr {[info exists ::env(FLOW_HOLD_REPAIR_ARGS)] ? $::env(FLOW_HOLD_REPAIR_ARGS) : ""}]
if {$closure} {
  closure_after_repair
}
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing cts [file join $::env(REPORTS_DIR) 4_cts_timing.txt]
