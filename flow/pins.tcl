set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set lanes 16
set column_width [expr {$core_width / $lanes}]

proc track_pitch {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "VERTICAL"} {
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  return [expr {$pitch / double([$block getDbUnitsPerMicron])}]
}

proc check_pin {name} {
  if {[[ord::get_db_block] findBTerm $name] == "NULL"} {
    utl::error FLW 920 "pins: no port $name"
  }
}

# Pins of one group stand at a fixed pitch, centred on a point of the edge.
proc place_row {names edge layer centre pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  set depth 0.192
  set index 0
  foreach name $names {
    check_pin $name
    set offset [expr {$start + $index * $pitch}]
    switch $edge {
      south {set location [list $offset 0] ; set size [list $width $depth]}
      north {set location [list $offset [expr {[$die yMax] / double($dbu)}]] ; set size [list $width $depth]}
      west {set location [list 0 $offset] ; set size [list $depth $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return [list [expr {$start - $pitch / 2.0}] [expr {$start + ([llength $names] - 0.5) * $pitch}]]
}

# PIPE lanes on the south edge
# Each lane's pins sit under its own column, lane 0 westmost.
set vertical_layer M5
set vertical_pitch [track_pitch $vertical_layer]
set lane_pitch [expr {3 * $vertical_pitch}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "pipe_rx_data\[[expr {64 * $lane + $bit}]\]"
  }
  lappend names "pipe_rx_valid\[$lane\]"
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend names "pipe_rx_status\[[expr {3 * $lane + $bit}]\]"
  }
  lappend names "pipe_rx_elec_idle\[$lane\]"
  lappend names "pipe_power_down\[[expr {2 * $lane}]\]" "pipe_power_down\[[expr {2 * $lane + 1}]\]"
  lappend names "pipe_rx_standby\[$lane\]"
  set south_span($lane) [place_row $names south $vertical_layer [expr {$core_x + ($lane + 0.5) * $column_width}] $lane_pitch]
}
set centre_x [expr {$core_x + $core_width / 2.0}]
set centre_pitch [expr {2 * $vertical_pitch}]
set south_centre [place_row {pclk pclk_rst_n pipe_rate} south $vertical_layer $centre_x $centre_pitch]

# core bus on the north edge in lane-major slots
# Slot j carries bytes j, j+16, ... j+112 of the word, above lane column j.
for {set slot 0} {$slot < $lanes} {incr slot} {
  set names {}
  for {set beat 0} {$beat < 8} {incr beat} {
    set byte [expr {$slot + $lanes * $beat}]
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "bus_data\[[expr {8 * $byte + $bit}]\]"
    }
  }
  set north_span($slot) [place_row $names north $vertical_layer [expr {$core_x + ($slot + 0.5) * $column_width}] $lane_pitch]
}
set names {bus_valid bus_ready}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend names "sts_txq_depth\[$bit\]"
}
lappend names sts_link_up
for {set bit 0} {$bit < 3} {incr bit} {
  lappend names "sts_width\[$bit\]"
}
lappend names sts_rate
for {set bit 0} {$bit < 3} {incr bit} {
  lappend names "sts_width_req\[$bit\]"
}
lappend names sts_width_req_valid sts_lp_req sts_quiesce_req sts_retrain sts_core_edge core_pll core_rst_n
set north_centre [place_row $names north $vertical_layer $centre_x $centre_pitch]

# ring, clocks and test on the west edge
# Scan ports are spread over the whole edge in pairs, the ring in the middle.
set horizontal_layer M4
set horizontal_pitch [track_pitch $horizontal_layer]
set chains 48
set names {}
for {set chain 0} {$chain < $chains / 2} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend names ring_clk ring_rst_n
for {set bit 0} {$bit < 16} {incr bit} {
  lappend names "ring_in\[$bit\]"
}
lappend names ring_in_valid
for {set bit 0} {$bit < 16} {incr bit} {
  lappend names "ring_out\[$bit\]"
}
lappend names ring_out_valid scan_clk scan_en test_mode
for {set chain [expr {$chains / 2}]} {$chain < $chains} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pitch [expr {floor($core_height / [llength $names] / $horizontal_pitch) * $horizontal_pitch}]
set west_span [place_row $names west $horizontal_layer [expr {$core_y + $core_height / 2.0}] $west_pitch]

# every port placed, and the edges hold them
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 921 "pins: [llength $unplaced] ports not placed: [lrange $unplaced 0 9]"
}

set lane_tracks [expr {int($column_width / $vertical_pitch)}]
puts [format "pins: south %4d pins on %s, 72 a lane at %.3f um in a %.3f um column (%d tracks, %d used)" \
  [expr {72 * $lanes + 3}] $vertical_layer $lane_pitch $column_width $lane_tracks [expr {72 * 3}]]
puts [format "pins: north %4d pins on %s, 64 a slot at %.3f um in a %.3f um column (%d tracks, %d used)" \
  [expr {64 * $lanes + 33}] $vertical_layer $lane_pitch $column_width $lane_tracks [expr {64 * 3}]]
puts [format "pins: centre groups at %.3f um, south %.3f to %.3f, north %.3f to %.3f um" $centre_pitch \
  {*}$south_centre {*}$north_centre]
puts [format "pins: west %4d pins on %s at %.3f um over %.3f to %.3f um (%d tracks on the edge)" \
  [llength $names] $horizontal_layer $west_pitch {*}$west_span [expr {int($core_height / $horizontal_pitch)}]]
if {[lindex $south_centre 0] < [lindex $south_span(7) 1] || [lindex $south_centre 1] > [lindex $south_span(8) 0]} {
  utl::error FLW 922 "pins: the south centre group overlaps the lane pins"
}
if {[lindex $north_centre 0] < [lindex $north_span(7) 1] || [lindex $north_centre 1] > [lindex $north_span(8) 0]} {
  utl::error FLW 922 "pins: the north centre group overlaps the bus pins"
}
if {[lindex $west_span 0] < $core_y - 1e-6 || [lindex $west_span 1] > $core_y + $core_height + 1e-6} {
  utl::error FLW 923 "pins: the west edge overflows"
}
