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

# clock cells fed from the grid
# A clock cell switches every cycle, and its current reaches the grid along the 18 nm M1 and M2
# rails of its row to the via stacks under the M5 stripes of each rail. Between two stripes a rail
# is fed from both sides, at most half the 5.4 um pitch from either; beyond the first or last
# stripe of a row segment it is fed from one side only, and beside an SRAM's halo that end is up to
# 5.2 um long. Every cell that drives a clock net moves along its row until it stands at most
# FLOW_CLOCK_FEED_REACH outside the outermost stripe of each rail in its segment, where a rail fed
# from one side has the resistance of the middle of a bay fed from both. The roots of the trees
# (each tree's level-0 buffer, the FULL gate and the rate mux) drive the largest loads, and they
# move onto the stripe pair nearest them inside their segment.
proc feed_stripes {block} {
  set stripes {}
  foreach rail {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
    dict set stripes $rail $boxes
  }
  return $stripes
}

# the row segment under a cell's middle and the M5 stripes of each rail that cross it
proc feed_segment {block stripes inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $y && $y < [$row_box yMax] && [$row_box xMin] <= $x && $x <= [$row_box xMax]} {
      set segment [list [$row_box xMin] [$row_box xMax]]
      foreach rail {VDD VSS} {
        set crossing {}
        foreach stripe [dict get $stripes $rail] {
          lassign $stripe middle bottom top
          if {$bottom <= $y && $y <= $top && [lindex $segment 0] <= $middle && $middle <= [lindex $segment 1]} {
            lappend crossing $middle
          }
        }
        lappend segment [lsort -integer $crossing]
      }
      return [lappend segment $row]
    }
  }
  return ""
}

# the distance that a cell's middle stands outside the outermost stripe of either rail
proc feed_overhang {segment x} {
  set overhang 0
  foreach crossing [lrange $segment 2 3] {
    set overhang [expr {max($overhang, [lindex $crossing 0] - $x, $x - [lindex $crossing end])}]
  }
  return $overhang
}

# the spans that fixed and firm cells take in each row, by the row's lower edge
# Every such cell but the macros stands in one row.
proc feed_fixed_spans {block} {
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# A cell moved inward goes on the first free site from the reach's edge inward, and stays there
# (firm), so that legalization moves the logic around it rather than pushing it back out.
proc feed_inward {block inst segment reach} {
  lassign [$inst getLocation] inst_x inst_y
  set width [[$inst getMaster] getWidth]
  set x [expr {$inst_x + $width / 2}]
  set low [expr {max([lindex $segment 2 0], [lindex $segment 3 0]) - $reach}]
  set high [expr {min([lindex $segment 2 end], [lindex $segment 3 end]) + $reach}]
  set row [lindex $segment 4]
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  if {$x < $low} {
    set left [expr {$origin + int(ceil(double($low - $width / 2 - $origin) / $site)) * $site}]
    set step $site
  } else {
    set left [expr {$origin + int(floor(double($high - $width / 2 - $origin) / $site)) * $site}]
    set step [expr {-$site}]
  }
  set row_y [[$row getBBox] yMin]
  set placed 0
  for {set tries 0} {$tries < 400} {incr tries} {
    set free 1
    if {[dict exists $::feed_spans $row_y]} {
      foreach span [dict get $::feed_spans $row_y] {
        if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
          set free 0
          break
        }
      }
    }
    set middle [expr {$left + $width / 2}]
    if {$free && $left >= [lindex $segment 0] && $left + $width <= [lindex $segment 1] && $low <= $middle && $middle <= $high} {
      set placed 1
      break
    }
    incr left $step
  }
  if {!$placed} {
    utl::error FLW 948 "no free site inside the feed reach for [$inst getName]"
  }
  $inst setLocation $left $inst_y
  $inst setPlacementStatus FIRM
  dict lappend ::feed_spans $row_y [list $left [expr {$left + $width}]]
}

# Every cell that drives a clock net, and the roots given, as the rule above places them.
proc feed_clock_cells {block roots reach} {
  set dbu [$block getDbUnitsPerMicron]
  set stripes [feed_stripes $block]
  set ::feed_spans [feed_fixed_spans $block]
  set ::feed_cells {}
  set moved 0
  set worst 0
  foreach inst [$block getInsts] {
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {!$drives_clock && $inst ni $roots} {
      continue
    }
    lappend ::feed_cells $inst
    set segment [feed_segment $block $stripes $inst]
    if {$segment eq "" || ![llength [lindex $segment 2]] || ![llength [lindex $segment 3]]} {
      utl::error FLW 946 "no M5 stripe of each rail crosses the row segment of [$inst getName]"
    }
    lassign [$inst getLocation] inst_x inst_y
    set width [[$inst getMaster] getWidth]
    set x [expr {$inst_x + $width / 2}]
    set worst [expr {max($worst, [feed_overhang $segment $x])}]
    if {$inst in $roots} {
      set ground ""
      foreach middle [lindex $segment 3] {
        if {$ground eq "" || abs($middle - $x) < abs($ground - $x)} {
          set ground $middle
        }
      }
      set power ""
      foreach middle [lindex $segment 2] {
        if {$power eq "" || abs($middle - $ground) < abs($power - $ground)} {
          set power $middle
        }
      }
      $inst setLocation [expr {($ground + $power) / 2 - $width / 2}] $inst_y
      incr moved
      continue
    }
    set low [expr {max([lindex $segment 2 0], [lindex $segment 3 0]) - $reach}]
    set high [expr {min([lindex $segment 2 end], [lindex $segment 3 end]) + $reach}]
    if {$low <= $x && $x <= $high} {
      continue
    }
    feed_inward $block $inst $segment $reach
    incr moved
  }
  puts [format "cts: %d of %d clock cells moved toward the stripes (%d roots onto a pair); the farthest stood %.3f um outside its segment's outermost stripe" \
    $moved [llength $::feed_cells] [llength $roots] [expr {double($worst) / $dbu}]]
}

# Legalization may push a clock cell out past the reach. Such a cell goes inward as above and the
# design is legalized again, in up to three rounds; the step fails where one still stands beyond it.
proc feed_check {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set stripes [feed_stripes $block]
  for {set round 1} {1} {incr round} {
    set outside {}
    set worst 0
    foreach inst $::feed_cells {
      set segment [feed_segment $block $stripes $inst]
      lassign [$inst getLocation] inst_x inst_y
      set overhang [feed_overhang $segment [expr {$inst_x + [[$inst getMaster] getWidth] / 2}]]
      set worst [expr {max($worst, $overhang)}]
      if {$overhang > $reach} {
        lappend outside [$inst getName]
        feed_inward $block $inst $segment $reach
      }
    }
    puts [format "cts: legalization round %d left %d clock cells beyond the feed reach, the farthest %.3f um outside its segment's outermost stripe" \
      $round [llength $outside] [expr {double($worst) / $dbu}]]
    if {![llength $outside]} {
      return
    }
    if {$round == 3} {
      utl::error FLW 947 "clock cells beyond the feed reach after legalization: [lrange $outside 0 9]"
    }
    detailed_placement
  }
}

set feed [expr {$::env(FLOW_CLOCK_FEED)}]
set feed_reach [expr {round($::env(FLOW_CLOCK_FEED_REACH) * [$block getDbUnitsPerMicron])}]
if {$feed} {
  set roots [lsort -unique [concat $::rate_mux_cells [list $full_gate]]]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_0_* [$inst getName]]} {
      lappend roots $inst
    }
  }
  feed_clock_cells $block $roots $feed_reach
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

if {$feed} {
  feed_check $block $feed_reach
}

# scan enable loads beside their leaves
# The scan enable's tree is built by location ahead of the clock tree, and the tree builder then
# moves clock gates to where their branches need them: on release 1.8's placement 59 SE pins, all
# of clock gates, ended 20 to 134 um from the leaf buffer that feeds them, and sign-off read the
# block's worst slew, 0.305 ns against 0.32, at the farthest. Every load more than 20 um from its
# leaf buffer is hung on the nearest leaf buffer instead, so the tree still reaches every SE pin.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_0_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
  }
}
set far {}
foreach leaf $leaves {
  lassign $leaf inst leaf_x leaf_y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > 20 * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }
}
set rehung 0
foreach load $far {
  lassign $load iterm x y
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $inst $distance]
    }
  }
  set net [[[lindex $nearest 0] findITerm Y] getNet]
  set old_net [$iterm getNet]
  if {$net ne $old_net} {
    # both nets are kept from the repairs, and a kept net's pins cannot change
    $old_net setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old_net setDoNotTouch 1
    $net setDoNotTouch 1
    incr rehung
  }
}
puts "cts: [llength $far] scan enable loads over 20 um from their leaf buffer, $rehung hung on a nearer leaf"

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
# The useful-skew buffers drive clock nets too, so the rule is applied again before the last
# legalization.
if {$feed} {
  feed_clock_cells $block {} $feed_reach
}
detailed_placement
if {$feed} {
  feed_check $block $feed_reach
}
check_placement
estimate_parasitics -placement
report_stage_timing cts [file join $::env(REPORTS_DIR) 4_cts_timing.txt]
