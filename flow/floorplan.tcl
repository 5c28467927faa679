set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc instance_area {names} {
  set block [ord::get_db_block]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# synthesized area
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# fixed outline
# The outline was derived once, at RTL freeze, from the synthesized area at 57% starting
# utilization, and is set in the settings from then on. A later netlist keeps it.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
lassign $::env(FLOW_DIE_AREA) die_x die_y die_width die_height
lassign $::env(FLOW_CORE_AREA) core_x core_y core_right core_top
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "floorplan: standard cells        [format %10.1f $cell_area] um2"
puts "floorplan: [format %2d [llength $macros]] macros            [format %10.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um (ratio [format %.4f [expr {$die_width / $die_height}]])"
puts "floorplan: starting utilization [format %.2f%% [expr {100 * $start_utilization}]]"

# the stock floorplan step draws this outline
unset ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) $::env(FLOW_DIE_AREA)
set ::env(CORE_AREA) $::env(FLOW_CORE_AREA)

# band contents
# The lane strip holds the PIPE input registers and the logic that they drive up to the
# next registers. The north strip holds the bus and status output registers and the two
# ranks behind them, and the crossbar band the third rank.
foreach cell [all_registers -cells] {
  set ::is_register([get_full_name $cell]) 1
}
foreach pin [all_registers -data_pins] {
  set ::is_data_pin([get_full_name $pin]) 1
}

proc data_inputs {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[info exists ::is_data_pin([get_full_name $pin])]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc registers_only {cells} {
  return [lmap cell $cells {expr {[info exists ::is_register([get_full_name $cell])] ? $cell : [continue]}}]
}

set input_registers [registers_only [get_fanout -from [get_ports pipe_rx_*] -endpoints_only -only_cells]]
set strip_cells {}
foreach cell $input_registers {
  set band([get_full_name $cell]) lane_strip
  lappend strip_cells [get_full_name $cell]
}
foreach cell [get_fanout -from [get_pins -of_objects $input_registers -filter "direction == output"] -only_cells -flat] {
  set name [get_full_name $cell]
  if {$name != "" && ![info exists band($name)] && ![info exists ::is_register($name)]} {
    set band($name) lane_strip
    lappend strip_cells $name
  }
}

set north_cells {}
set crossbar_cells {}
set rank_registers [registers_only [get_fanin -to [get_ports {bus_* sts_*}] -startpoints_only -only_cells]]
foreach rank {0 1 2} {
  if {[llength $rank_registers] == 0} {
    break
  }
  array unset in_rank
  foreach cell $rank_registers {
    set in_rank([get_full_name $cell]) 1
  }
  set next {}
  foreach cell [concat $rank_registers [get_fanin -to [data_inputs $rank_registers] -only_cells -flat]] {
    set name [get_full_name $cell]
    if {$name == "" || [info exists band($name)] || [[[$block findInst $name] getMaster] isBlock]} {
      continue
    }
    if {[info exists ::is_register($name)] && ![info exists in_rank($name)]} {
      lappend next $cell
      continue
    }
    if {$rank < 2} {
      set band($name) north_strip
      lappend north_cells $name
    } else {
      set band($name) crossbar_band
      lappend crossbar_cells $name
    }
  }
  set rank_registers [lsort -unique $next]
}

set strip_area [instance_area $strip_cells]
set north_area [instance_area $north_cells]
set crossbar_area [instance_area $crossbar_cells]
set channel_area [expr {$cell_area - $strip_area - $north_area - $crossbar_area}]

# band heights
# The macro band is set by two stacked macros on a 2.16 um grid, which is both the row
# pitch and the M4 track pitch of their pins. The crossbar band and the north strip are
# sized for their ranks at the block's density, and the lane strip takes the rest. The
# front-end logic beyond the input registers and descramblers is shared between the
# lane strip and the channels.
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set macro_grid 2.16
set stack_pitch [snap_up $macro_height $macro_grid]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set north_height [snap_up [expr {$north_area / ($utilization * $core_width)}] $row_height]
set crossbar_height [snap_up [expr {$crossbar_area / ($utilization * $core_width)}] $row_height]
set macro_top_limit [expr {$core_y + $core_height - $north_height - $crossbar_height}]
set macro_bottom [snap_down [expr {$macro_top_limit - $halo_y - $macro_height - $stack_pitch}] $macro_grid]
set strip_top [expr {$macro_bottom - $halo_y}]
set macro_top [expr {$macro_bottom + $stack_pitch + $macro_height + $halo_y}]
set crossbar_top [expr {$core_y + $core_height - $north_height}]
set lane_area [expr {$strip_area + $channel_area}]
set channel_fill [expr {$utilization * $core_width * ($macro_top - $strip_top) - $macro_area}]
set strip_fill [expr {$lane_area - $channel_fill}]
puts "floorplan: lane logic [format %.1f $lane_area] um2, of it [format %.1f $strip_area] um2 in input registers and descramblers"

set bands [list \
  lane_strip $core_y $strip_top $strip_fill \
  macro_band $strip_top $macro_top [expr {$channel_fill + $macro_area}] \
  crossbar_band $macro_top $crossbar_top $crossbar_area \
  north_strip $crossbar_top [expr {$core_y + $core_height}] $north_area]
foreach {name bottom top area} $bands {
  set density [expr {$area / ($core_width * ($top - $bottom))}]
  puts "floorplan: [format %-13s $name] y [format %7.2f $bottom] to [format %7.2f $top] um, [format %8.1f $area] um2, density [format %.0f%% [expr {100 * $density}]]"
  odb::dbDoubleProperty_create $block "band_${name}_bottom" $bottom
  odb::dbDoubleProperty_create $block "band_${name}_top" $top
}
if {$strip_fill < $strip_area} {
  utl::error FLW 902 "the lane strip is too low for the input registers and descramblers"
}

# macros by lane pair
# Lane 2k sits below lane 2k+1 at the east side of pair column k, so that both face
# the western channel of that column with their pins.
set pair_width [expr {$core_width / 8.0}]
foreach inst $macros {
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 900 "no lane index in macro name [$inst getName]"
  }
  set pair [expr {$lane / 2}]
  set x [snap_down [expr {$core_x + ($pair + 1) * $pair_width - $macro_width - $halo_x}] $site_width]
  set y [expr {$macro_bottom + ($lane % 2) * $stack_pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "floorplan: lane [format %2d $lane] [$inst getName] at ([format %.3f $x], [format %.3f $y]) R0"
}
set channel_width [expr {$pair_width - $macro_width - 2.0 * $halo_x}]
puts "floorplan: lane column [format %.3f [expr {$core_width / 16.0}]] um, pair column [format %.3f $pair_width] um, channel [format %.3f $channel_width] um"
if {$channel_width < 14.0} {
  utl::error FLW 901 "channel of [format %.3f $channel_width] um is under 14 um"
}
