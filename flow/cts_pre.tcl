set block [ord::get_db_block]

# clock wires estimated on M5
# The tree is routed from M4 up, and M5 has 19 ohm/um against the platform's clock
# estimate of 51, which would build a deeper and later tree than the routes need.
set_wire_rc -clock -layer M5

# clock gates beside their sinks
# The placer leaves clock gates where their enables pull them, some over 100 um from the
# registers they clock. Each goes to the middle of its sinks, so that its branch stays
# short.
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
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
detailed_placement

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
