set block [ord::get_db_block]

# clock nets above the leaves
# A net belongs to the tree when every load passes the clock on: buffers, inverters, clock
# gates, the test muxes and the divider. Nets that reach a register or an SRAM are leaves.
proc passes_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
      return 1
    }
  }
  return 0
}

set tree_nets {}
set in_tree {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [$net isSpecial] || [llength [$net getITerms]] < 2} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![passes_clock [$iterm getInst]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend tree_nets $net
    dict set in_tree $net 1
  }
}

# wide tree wires
# The tree's nets take double width and spacing on M4 to M7 in place of the tree
# builder's double spacing on some of them. That halves their resistance, so the long
# branches below the lane gates add less to the late end.
create_ndr -name clock_tree -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $tree_nets {
  assign_ndr -ndr clock_tree -net [$net getName]
}

# scan enable tree above its leaves
# These nets are kept from repair, and the top one spans the core, so a detour there
# breaks the slew limit at the buffers below it. They are routed with the clock tree.
set enable_nets {}
foreach net [$block getNets] {
  if {[regexp {^scan_en_tree_[1-9]} [$net getName]]} {
    lappend enable_nets $net
    dict set in_tree $net 1
  }
}

# tree routed first
# Every other net is hidden while the tree's nets are routed globally and in detail, so
# that they take the straight way across the SRAM columns, where M6 is the only free
# horizontal layer and runs nearly full. The routing of the rest keeps their wires. Left
# to negotiate with the signals, a pclk net with double spacing ran round the south end
# of two columns (168 um for a 104 um box) and made five lanes' record gates 16 to 27 ps
# late.
set hidden {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $in_tree $net]} {
    $net setSpecial
    lappend hidden $net
  }
}
pin_access
global_route
detailed_route -verbose 0 -output_drc [file join $::env(REPORTS_DIR) clock_route_drc.rpt]
foreach net $hidden {
  $net clearSpecial
}

set length 0
set open 0
foreach net [concat $tree_nets $enable_nets] {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    incr open
  } else {
    set length [expr {$length + [$wire getLength]}]
  }
}
if {$open} {
  utl::error FLW 960 "clock route: $open nets of the trees left without wire"
}
set report [open [file join $::env(REPORTS_DIR) clock_route_drc.rpt]]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  utl::error FLW 961 "clock route: $violations violations on the tree's wires"
}
puts "clock route: [llength $tree_nets] clock tree nets and [llength $enable_nets] scan enable nets routed first, [format %.1f [expr {$length / 1000.0 / [$block getDbUnitsPerMicron]}]] mm of wire"
