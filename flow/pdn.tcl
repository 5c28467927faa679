set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 straps are the block's supply pins. M6 to M7 vias get a wider cut pitch, because
# the default arrays stand 34 nm apart and the deck wants 45. From release 1.3 the M7
# pairs stand at a third of the SRAM column pitch (143 tracks), so that a pair lies over
# the middle of every column.
# From release 1.5 the pitch and offset are derived from the macro columns when FLOW_M7_PITCH is
# "derive": the pitch is a third of the mean column pitch on whole M7 tracks, and the offset puts the
# middle of a VDD and VSS pair over the middle of each column, the errors balanced over the columns.
if {$::env(FLOW_M7_PITCH) eq "derive"} {
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set m7_track [expr {[lindex [[$block findTrackGrid $m7] getGridPatternX 0] 2] / double($dbu)}]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set middles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend middles [format %.4f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
  }
  set middles [lsort -real -unique $middles]
  set columns [llength $middles]
  if {$columns < 2} {
    utl::error FLW 930 "grid: [llength $middles] macro columns, too few to derive the M7 pitch"
  }
  set column_pitch [expr {([lindex $middles end] - [lindex $middles 0]) / ($columns - 1)}]
  set m7_pitch [expr {round($column_pitch / 3.0 / $m7_track) * $m7_track}]
  # a pair is two 0.288 um straps 0.096 um apart: its middle is 0.336 um from the first strap's edge
  set sum 0.0
  for {set c 0} {$c < $columns} {incr c} {
    set sum [expr {$sum + [lindex $middles $c] - 0.336 - $core_x - 3 * $c * $m7_pitch}]
  }
  set m7_offset [expr {$sum / $columns}]
  set m7_offset [expr {$m7_offset - floor($m7_offset / $m7_pitch) * $m7_pitch}]
  set m7_offset [expr {round($m7_offset * 1000) / 1000.0}]
  set worst 0.0
  for {set c 0} {$c < $columns} {incr c} {
    set error [expr {$core_x + $m7_offset + 0.336 + 3 * $c * $m7_pitch - [lindex $middles $c]}]
    set error [expr {$error - round($error / $m7_pitch) * $m7_pitch}]
    set worst [expr {max($worst, abs($error))}]
  }
  puts [format "grid: %d macro columns at a mean pitch of %.4f um; M7 pitch %.3f um (%d tracks), offset %.3f um, pair middles within %.3f um of the column middles" \
    $columns $column_pitch $m7_pitch [expr {round($m7_pitch / $m7_track)}] $m7_offset $worst]
  set ::env(FLOW_M7_PITCH) [format %.3f $m7_pitch]
  set ::env(FLOW_M7_OFFSET) [format %.3f $m7_offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $::env(FLOW_M7_PITCH) \
  -offset $::env(FLOW_M7_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# deskew SRAMs
# Their supply pins are M4 bars across the macro. Denser M5 straps over each macro take
# them up, because one core strap per macro gave them the worst drop. The grid has no
# halo, so that the core straps still reach the rails at the macro's edge.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
