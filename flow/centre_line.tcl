set database $::env(CENTRE_LINE_DATABASE)
set source $::env(CENTRE_LINE_SOURCE)
set out_dir $::env(CENTRE_LINE_DIR)
set stem $::env(CENTRE_LINE_STEM)
if {$source != "guides" && $source != "wires"} {
  utl::error FLW 1030 "centre line: the source must be guides or wires, not $source"
}
if {![file readable $database]} {
  utl::error FLW 1031 "centre line: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
file mkdir $out_dir

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# a register group is the name without bit indices and the synthesis suffix
proc group_of {name} {
  set name [plain $name]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# buffers and inverters that the placement, tree and routing repairs inserted
proc is_repair {inst} {
  return [expr {[is_buffer $inst]
    && [regexp {^(rebuffer|load_slew|hold|split|wire|max_length|max_cap|remap|core_edge_delay)[0-9]*$} [$inst getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc pin_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction == "in" && [$iterm isInputSignal]) || ($direction == "out" && [$iterm isOutputSignal])} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc pin_xy {term} {
  if {[$term getTypeName] == "dbBTerm"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc term_name {term} {
  if {[$term getTypeName] == "dbBTerm"} {
    return [plain [$term getName]]
  }
  return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

# the cell that starts a signal, through buffers and inverters
proc trace_back {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver == "" || [$driver getTypeName] == "dbBTerm" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [lindex [pin_nets [$driver getInst] in] 0]
    if {$net == ""} {
      return $driver
    }
  }
  return $driver
}

proc start_name {driver} {
  if {$driver == ""} {
    return "(undriven)"
  }
  if {[$driver getTypeName] == "dbBTerm"} {
    return "port [group_of [$driver getName]]"
  }
  return [group_of [[$driver getInst] getName]]
}

# register groups and ports that a logic cone starts from or ends at, within eight levels
proc cone {nets direction} {
  set found {}
  set seen {}
  for {set level 0} {$level < 8 && $nets != {} && [dict size $seen] < 4000} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {$direction == "back"} {
        set driver [driver_of $net]
        if {$driver == ""} {
          continue
        }
        if {[$driver getTypeName] == "dbBTerm" || [is_register [$driver getInst]]} {
          dict set found [start_name $driver] 1
        } else {
          lappend next {*}[pin_nets [$driver getInst] in]
        }
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT"} {
          dict set found "port [group_of [$bterm getName]]" 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            dict set found [group_of [$inst getName]] 1
          } else {
            lappend next {*}[pin_nets $inst out]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# classes
# The broadcast starts at the lane read registers and ends at the slot registers, through
# the crossbar's and-or tree. Selects are the slot select and width select registers and
# the logic that loads them. Control is the controller, the ring, the deskew control with
# each lane's pointers and flags, the status, the clocks' and resets' logic and the snapshot.
set read_group {g_lane[].u_fifo.read_data[]}
set slot_group {u_lane_xbar.g_slot[].slot_word_n[]}
set select_groups {u_lane_xbar.g_slot[].slot_select[] u_lane_xbar.width_select[]}
set control_pattern {^(u_deskew_ctrl|u_link_ctrl|u_reg_ring|u_pipe_ctrl|u_clock_reset|u_pclk_snapshot)\.|^g_lane\[\]\.u_fifo\.|^port (ring_|sts_|.*rst)}
set scan_pattern {^port (scan_|test_mode)}

proc class_of_start {name} {
  if {$name == $::read_group} {
    return broadcast
  }
  if {$name in $::select_groups} {
    return selects
  }
  if {[regexp $::scan_pattern $name]} {
    return scan
  }
  if {[regexp $::control_pattern $name]} {
    return control
  }
  return other
}

proc class_of_logic {net inst} {
  set starts [cone [pin_nets $inst in] back]
  set ends [cone [list $net] forward]
  if {$::read_group in $starts && $::slot_group in $ends} {
    return [list broadcast "crossbar and-or tree"]
  }
  foreach name $::select_groups {
    if {$name in $ends} {
      return [list selects "select logic"]
    }
  }
  set classes {}
  foreach name $starts {
    dict set classes [class_of_start $name] 1
  }
  set label "logic from [join [lrange [lsort $starts] 0 1] {, }][expr {[llength $starts] > 2 ? " and [expr {[llength $starts] - 2}] more" : ""}]"
  if {[dict keys $classes] == "control"} {
    return [list control $label]
  }
  return [list other $label]
}

proc source_class {net} {
  set driver [trace_back $net]
  if {$driver == ""} {
    return [list other "(undriven)"]
  }
  if {[$driver getTypeName] == "dbBTerm" || [is_register [$driver getInst]]} {
    set name [start_name $driver]
    return [list [class_of_start $name] $name]
  }
  set inst [$driver getInst]
  return [class_of_logic [$driver getNet] $inst]
}

proc is_scan_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  set name [[$iterm getInst] getName]
  return [expr {($pin in {SI SE} && [is_register [$iterm getInst]]) || [regexp {^scan_(entry|exit|en_buffer)|^scan_(in|out)_.*_buffer$} $name]}]
}

# clocks, scan, repair buffers, then the class of the start
proc net_class {net} {
  set loads {}
  set clock_loads 0
  set scan_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
      incr clock_loads
    }
    if {[is_scan_load $iterm]} {
      incr scan_loads
    }
  }
  if {[$net getSigType] == "CLOCK" || ($loads != {} && $clock_loads == [llength $loads])} {
    set driver [trace_back $net]
    if {$driver != "" && [$driver getTypeName] == "dbITerm" && ![is_register [$driver getInst]]} {
      return [list clocks clocks "clock logic"]
    }
    return [list clocks clocks [start_name $driver]]
  }
  lassign [source_class $net] start_class start
  if {$start_class == "scan" || ($loads != {} && $scan_loads == [llength $loads])} {
    return [list scan $start_class $start]
  }
  set driver [driver_of $net]
  set repair [expr {$driver != "" && [$driver getTypeName] == "dbITerm" && [is_repair [$driver getInst]]}]
  foreach iterm $loads {
    if {[is_repair [$iterm getInst]]} {
      set repair 1
    }
  }
  if {$repair} {
    return [list "repair buffers" $start_class $start]
  }
  return [list $start_class $start_class $start]
}

set class_names {broadcast selects "repair buffers" control clocks scan other}
# every class but scan and other must take at least one net across the line
set expected_classes {broadcast selects "repair buffers" control clocks}

# every group that a class is made from must exist
set found {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict incr found [group_of [$inst getName]]
  } elseif {[is_repair $inst]} {
    dict incr found "repair buffers"
  }
}
set missing {}
foreach name [concat [list $read_group $slot_group] $select_groups [list "repair buffers"]] {
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
if {$missing != {}} {
  utl::error FLW 1032 "centre line: nothing in $database matches [join $missing {, }]"
}
puts "centre line: [join [lmap name [concat [list $read_group $slot_group] $select_groups [list "repair buffers"]] {
  format "%s %d" $name [dict get $found $name]}] {, }]"

# layers and bands
set layers {}
set horizontal {}
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  lappend layers $layer
  if {[$layer getDirection] == "HORIZONTAL"} {
    lappend horizontal $layer
  }
}
if {$horizontal == {}} {
  utl::error FLW 1033 "centre line: no horizontal routing layer between the block's routing layers"
}
set layer_names [lmap layer $layers {$layer getName}]

source [file join [file dirname [info script]] layout_figures.tcl]
foreach name [band_names] {
  if {[odb::dbDoubleProperty_find $block "band_${name}_bottom"] == "NULL"} {
    utl::error FLW 1034 "centre line: $database has no band $name"
  }
}

proc band_of {y} {
  set y [um $y]
  foreach name [band_names] {
    lassign [band_limits $name] bottom top
    if {$y >= $bottom && $y < $top} {
      return $name
    }
  }
  return [expr {$y < [lindex [band_limits [lindex [band_names] 0]] 0] ? [lindex [band_names] 0] : [lindex [band_names] end]}]
}

# router's layer adjustments
# The flow takes them from the platform's global route settings and changes none of them.
proc record_adjustment {layers value} {
  if {![regexp {^([^-]+)(-(.+))?$} $layers -> first - last]} {
    return
  }
  if {$last == ""} {
    set last $first
  }
  for {set level [[$::tech findLayer $first] getRoutingLevel]} {$level <= [[$::tech findLayer $last] getRoutingLevel]} {incr level} {
    set ::adjustment([[$::tech findRoutingLayer $level] getName]) $value
  }
}

if {![info exists ::env(FASTROUTE_TCL)] || ![file readable $::env(FASTROUTE_TCL)]} {
  utl::error FLW 1035 "centre line: the platform's global route settings (FASTROUTE_TCL) cannot be read"
}
set reader [interp create]
interp alias $reader set_global_routing_layer_adjustment {} record_adjustment
$reader eval {proc unknown args {}}
$reader eval [list source $::env(FASTROUTE_TCL)]
interp delete $reader

# macros
set macros {}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lappend columns [[$inst getBBox] xMin]
  }
}
set columns [lsort -integer -unique $columns]
if {[llength $columns] < 2} {
  utl::error FLW 1036 "centre line: fewer than two macro columns, so no column pitch"
}
set reach [expr {([lindex $columns end] - [lindex $columns 0]) / ([llength $columns] - 1)}]

# The centre line falls between macro columns. Over a macro only M5 and up are open, so the
# line is also measured through the middle of the macro column nearest to it.
set nearest ""
foreach inst $macros {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$nearest == "" || abs($middle - $centre) < abs($macro_cut - $centre)} {
    set nearest $inst
    set macro_cut $middle
  }
}
set cuts [list centre $centre macro $macro_cut]
puts [format "centre line: centre at x = %.3f um, macro cut at x = %.3f um through %s, macro column pitch %.3f um" \
  [um $centre] [um $macro_cut] [plain [$nearest getName]] [um $reach]]

proc macro_boxes {layer} {
  set boxes {}
  foreach inst $::macros {
    set transform [$inst getTransform]
    set shapes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      if {[$shape getTechLayer] != $layer} {
        continue
      }
      set rect [$shape getBox]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc strap_boxes {layer x} {
  set boxes {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] == $layer && [$wire xMin] < $x && [$wire xMax] > $x} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $boxes
}

# tracks across a cut
# A horizontal track counts where it crosses the cut, less the tracks that a macro
# obstruction or a supply strap takes there, and less the router's layer adjustment. A track
# that a macro obstruction ends within one macro column pitch of the cut is counted apart:
# the halo leaves no cell between that macro and the cut, so a net on it can only turn onto a
# vertical layer in the gap and is carried past the macro on another layer. The tracks usable
# across leave these out. Each track counts once, in the first of: under a macro at the cut,
# ended by a macro near it, under a strap.
proc count_tracks {cut x} {
  set file [open [file join $::out_dir ${::stem}_${cut}_tracks.tsv] w]
  puts $file [join {layer band tracks macro_at_cut macro_near_cut straps adjustment usable_at_cut usable_across} "\t"]
  set total_at_cut 0
  set total_across 0
  foreach layer $::horizontal {
    set name [$layer getName]
    set grid [$::block findTrackGrid $layer]
    if {$grid == "NULL"} {
      utl::error FLW 1037 "centre line: no track grid on $name"
    }
    if {![info exists ::adjustment($name)]} {
      utl::error FLW 1038 "centre line: no layer adjustment for $name in $::env(FASTROUTE_TCL)"
    }
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set macro [macro_boxes $layer]
    set straps [strap_boxes $layer $x]
    set ::ended($cut,$name) {}
    foreach band [concat all [band_names]] {
      foreach state {tracks at_cut near_cut strap} {
        set tally($band,$state) 0
      }
    }
    foreach y [$grid getGridY] {
      if {$y < [$::die yMin] || $y > [$::die yMax]} {
        continue
      }
      set state free
      foreach box $macro {
        lassign $box x0 y0 x1 y1
        if {$y <= $y0 - $clearance || $y >= $y1 + $clearance} {
          continue
        }
        if {$x0 <= $x && $x1 >= $x} {
          set state at_cut
          break
        }
        if {$x1 > $x - $::reach && $x0 < $x + $::reach} {
          set state near_cut
        }
      }
      if {$state == "free"} {
        foreach box $straps {
          lassign $box x0 y0 x1 y1
          if {$y > $y0 - $clearance && $y < $y1 + $clearance} {
            set state strap
            break
          }
        }
      }
      if {$state == "near_cut"} {
        lappend ::ended($cut,$name) $y
      }
      foreach band [list all [band_of $y]] {
        incr tally($band,tracks)
        if {$state != "free"} {
          incr tally($band,$state)
        }
      }
    }
    set keep [expr {1.0 - $::adjustment($name)}]
    foreach band [concat [band_names] all] {
      set usable_at_cut [expr {int(($tally($band,tracks) - $tally($band,at_cut) - $tally($band,strap)) * $keep)}]
      set usable_across [expr {int(($tally($band,tracks) - $tally($band,at_cut) - $tally($band,near_cut) - $tally($band,strap)) * $keep)}]
      puts $file [join [list $name $band $tally($band,tracks) $tally($band,at_cut) $tally($band,near_cut) \
        $tally($band,strap) $::adjustment($name) $usable_at_cut $usable_across] "\t"]
    }
    incr total_at_cut $usable_at_cut
    incr total_across $usable_across
    puts [format "centre line: %s tracks %s %d, %d under a macro, %d ended by a macro within %.2f um, %d under straps, adjustment %.2f, %d usable at the cut, %d across" \
      $cut $name $tally(all,tracks) $tally(all,at_cut) $tally(all,near_cut) [um $::reach] $tally(all,strap) \
      $::adjustment($name) $usable_at_cut $usable_across]
  }
  close $file
  puts "centre line: $cut tracks $total_at_cut usable at the cut, $total_across across"
  if {$total_across == 0} {
    utl::error FLW 1039 "centre line: no usable horizontal track across the $cut cut"
  }
}

proc on_ended_track {cut layer y} {
  if {![info exists ::ended($cut,$layer)]} {
    return 0
  }
  set pitch [[$::tech findLayer $layer] getPitch]
  foreach track $::ended($cut,$layer) {
    if {abs($track - $y) < $pitch} {
      return 1
    }
  }
  return 0
}

# crossings of a cut
# From guides a net crosses on a horizontal layer where a guide longer than one gcell spans
# the cut. Guides of one layer that overlap or touch in y count as one crossing. A guide one
# gcell wide is a via or pin patch, not a crossing. From wires every segment that spans the
# cut counts, on any layer.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid == "NULL"} {
  utl::error FLW 1040 "centre line: $database has no global route"
}
set gcell_x [expr {[lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]}]
set gcell_y [expr {[lindex [$gcell_grid getGridY] 1] - [lindex [$gcell_grid getGridY] 0]}]

proc guide_crossings {net x} {
  set spans {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[$layer getDirection] == "HORIZONTAL" && [$box xMin] < $x && [$box xMax] > $x && [$box dx] > $::gcell_x} {
      dict lappend spans [$layer getName] [list [$box yMin] [$box yMax]]
    }
  }
  set crossings {}
  dict for {layer list} $spans {
    set bottom ""
    foreach span [lsort -integer -index 0 $list] {
      lassign $span y0 y1
      if {$bottom != "" && $y0 <= $top} {
        set top [expr {max($top, $y1)}]
        continue
      }
      if {$bottom != ""} {
        lappend crossings [list $layer [expr {($bottom + $top) / 2}]]
      }
      set bottom $y0
      set top $y1
    }
    lappend crossings [list $layer [expr {($bottom + $top) / 2}]]
  }
  return $crossings
}

proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last != {}} {
        lappend segments [list [[$decoder getLayer] getName] {*}$last {*}$point]
      }
      set last $point
    }
  }
  return $segments
}

proc wire_crossings {net x} {
  set crossings {}
  foreach segment [wire_segments $net] {
    lassign $segment layer x0 y0 x1 y1
    if {min($x0, $x1) < $x && max($x0, $x1) > $x} {
      lappend crossings [list $layer [expr {($y0 + $y1) / 2}]]
    }
  }
  return $crossings
}

proc count_crossings {cut x} {
  set net_file [open [file join $::out_dir ${::stem}_${cut}_nets.tsv] w]
  puts $net_file [join [list net class source start {*}$::layer_names] "\t"]
  foreach name $::class_names {
    set nets($name) 0
    foreach layer $::layer_names {
      set crossings($name,$layer) 0
    }
  }
  foreach band [concat [band_names] ended] {
    foreach layer $::layer_names {
      set crossings($band,$layer) 0
    }
  }
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$::source == "guides"} {
      if {[$net getGuides] == {}} {
        continue
      }
      set found [guide_crossings $net $x]
    } else {
      if {[$net getWire] == "NULL"} {
        continue
      }
      set found [wire_crossings $net $x]
    }
    incr routed
    if {$found == {}} {
      continue
    }
    if {![dict exists $::classes $net]} {
      dict set ::classes $net [net_class $net]
    }
    lassign [dict get $::classes $net] class start_class start
    incr nets($class)
    set count {}
    foreach crossing $found {
      lassign $crossing layer y
      dict incr count $layer
      incr crossings($class,$layer)
      incr crossings([band_of $y],$layer)
      if {[on_ended_track $cut $layer $y]} {
        incr crossings(ended,$layer)
      }
    }
    set row [list [plain [$net getName]] $class $start_class $start]
    foreach layer $::layer_names {
      lappend row [expr {[dict exists $count $layer] ? [dict get $count $layer] : 0}]
    }
    puts $net_file [join $row "\t"]
  }
  close $net_file
  if {$routed == 0} {
    utl::error FLW 1041 "centre line: $::database holds no net with $::source"
  }

  set total 0
  set file [open [file join $::out_dir ${::stem}_${cut}_classes.tsv] w]
  puts $file [join [list class nets {*}$::layer_names] "\t"]
  foreach name [concat $::class_names [band_names] ended] {
    if {$name in $::class_names} {
      set row [list $name $nets($name)]
      incr total $nets($name)
    } else {
      set row [list "crossings in $name" -]
    }
    foreach layer $::layer_names {
      lappend row $crossings($name,$layer)
    }
    puts $file [join $row "\t"]
    puts [format "centre line: %s %-27s %5s  %s" $cut [lindex $row 0] [lindex $row 1] \
      [join [lmap layer $::layer_names {format "%s %4d" $layer $crossings($name,$layer)}] "  "]]
  }
  close $file
  puts [format "centre line: %s cut at x = %.3f um crossed by %d of %d nets with %s" $cut [um $x] $total $routed $::source]
  if {$total == 0} {
    utl::error FLW 1042 "centre line: no net crosses the $cut cut in the $::source of $::database"
  }
  return [array get nets]
}

set classes {}
foreach {cut x} $cuts {
  count_tracks $cut $x
  set nets_by_class($cut) [count_crossings $cut $x]
}

set missing {}
foreach name $expected_classes {
  if {[dict get $nets_by_class(centre) $name] == 0} {
    lappend missing $name
  }
}
if {$missing != {}} {
  utl::error FLW 1043 "centre line: no net of class [join $missing {, }] crosses the centre line"
}

set meta [open [file join $out_dir ${stem}_meta.tsv] w]
puts $meta "database\t[file normalize $database]"
puts $meta "source\t$source"
puts $meta "centre_um\t[format %.3f [um $centre]]"
puts $meta "macro_cut_um\t[format %.3f [um $macro_cut]]"
puts $meta "macro_cut_through\t[plain [$nearest getName]]"
puts $meta "column_pitch_um\t[format %.3f [um $reach]]"
puts $meta "gcell_um\t[format %.3f [um $gcell_x]]"
close $meta

# slot registers and assembly registers against their slot's column
# Slot j's bus pins stand over lane column j. The plan puts both ranks of the slot in that
# column, so a rank that stands across the line from its column sends its slot's word over it.
set core [$block getCoreArea]
set column_width [expr {[$core dx] / double([llength $macros])}]
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_xbar\.g_slot\[([0-9]+)\]\.(slot_word_n|g_byte\[[0-9]+\]\.assembly_n)\[} [plain [$inst getName]] -> slot rank]} {
    set box [$inst getBBox]
    lappend rank_x($slot,[expr {$rank == "slot_word_n" ? "slot" : "assembly"}]) [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[array size rank_x] == 0} {
  utl::error FLW 1044 "centre line: no slot or assembly register in $database"
}
set slot_file [open [file join $out_dir ${stem}_slots.tsv] w]
puts $slot_file [join {slot column_from_um column_to_um slot_median_um slot_across assembly_median_um assembly_across} "\t"]
foreach slot [lsort -integer -unique [lmap key [array names rank_x] {lindex [split $key ,] 0}]] {
  set left [expr {[$core xMin] + $slot * $column_width}]
  set right [expr {$left + $column_width}]
  set column_side [expr {($left + $right) / 2 < $centre}]
  set row [list $slot [format %.2f [um $left]] [format %.2f [um $right]]]
  foreach rank {slot assembly} {
    set xs [lsort -real $rank_x($slot,$rank)]
    set across 0
    foreach x $xs {
      if {($x < $centre) != $column_side} {
        incr across
      }
    }
    lappend row [format %.2f [um [lindex $xs [expr {[llength $xs] / 2}]]]] "$across of [llength $xs]"
  }
  puts $slot_file [join $row "\t"]
  puts [format "centre line: slot %2d column %6.2f to %6.2f um, slot registers at %6.2f um (%s across the line), assembly at %6.2f um (%s across)" {*}$row]
}
close $slot_file

# The global route's length of a net is taken from its guides: each guide runs from the
# centre of its first gcell to the centre of its last along the layer's direction.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getDirection] == "HORIZONTAL"} {
      incr length [expr {max(0, [$box dx] - $::gcell_x)}]
    } else {
      incr length [expr {max(0, [$box dy] - $::gcell_y)}]
    }
  }
  return $length
}

proc wire_length {net} {
  set length 0
  foreach segment [wire_segments $net] {
    lassign $segment layer x0 y0 x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc net_length {net} {
  if {$::source == "guides"} {
    return [guide_length $net]
  }
  return [wire_length $net]
}

# lockstep read enable
# E is the one register in the deskew control named read_enable. Its tree is every net that
# it drives through buffers and inverters. Sinks are the first other cells on the tree.
set enable {}
foreach inst [$block getInsts] {
  if {[regexp {^u_deskew_ctrl\.read_enable(\$|$)} [plain [$inst getName]]]} {
    lappend enable $inst
  }
}
if {[llength $enable] != 1} {
  utl::error FLW 1045 "centre line: [llength $enable] registers named u_deskew_ctrl.read_enable, expected one"
}
set enable_outputs {}
foreach iterm [$enable getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
    lappend enable_outputs $iterm
  }
}
if {$enable_outputs == {}} {
  utl::error FLW 1046 "centre line: the lockstep enable drives no net"
}
lassign [pin_xy [lindex $enable_outputs 0]] enable_x enable_y

set tree_nets {}
set sinks {}
set parent {}
set queue [lmap iterm $enable_outputs {$iterm getNet}]
while {$queue != {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net in $tree_nets} {
    continue
  }
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      foreach child [pin_nets [$iterm getInst] out] {
        if {![dict exists $parent $child]} {
          dict set parent $child [list $net $iterm]
        }
        lappend queue $child
      }
    } else {
      lappend sinks $iterm
    }
  }
}

proc distance {term} {
  lassign [pin_xy $term] x y
  return [expr {abs($x - $::enable_x) + abs($y - $::enable_y)}]
}

set enable_file [open [file join $out_dir ${stem}_enable.tsv] w]
puts $enable_file [join {net driver loads length_um farthest_load_um} "\t"]
set tree_length 0
foreach net $tree_nets {
  set length [net_length $net]
  incr tree_length $length
  set driver [driver_of $net]
  set loads [expr {[llength [$net getITerms]] - 1}]
  set span 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set span [expr {max($span, [distance $iterm])}]
    }
  }
  puts $enable_file [join [list [plain [$net getName]] [term_name $driver] $loads [format %.2f [um $length]] [format %.2f [um $span]]] "\t"]
  puts [format "centre line: enable net %-12s from %-44s %3d loads, %7.2f um of %s, farthest load %6.2f um" \
    [plain [$net getName]] [term_name $driver] $loads [um $length] $source [um $span]]
}
close $enable_file
if {$sinks == {}} {
  utl::error FLW 1047 "centre line: the lockstep enable's tree ends at no cell"
}

set farthest_sink ""
set farthest 0
foreach iterm $sinks {
  if {[distance $iterm] >= $farthest} {
    set farthest [distance $iterm]
    set farthest_sink $iterm
  }
}
puts [format "centre line: enable at (%.2f, %.2f) um, %d nets, %.2f um of %s, %d sinks, farthest %s at %.2f um" \
  [um $enable_x] [um $enable_y] [llength $tree_nets] [um $tree_length] $source [llength $sinks] \
  [term_name $farthest_sink] [um $farthest]]

# wire from a net's driver to one of its loads, along the routed wire
# Wire points are joined by their position alone, so a via and its two layers are one node.
# Each pin is taken at the wire point nearest to it.
proc wire_path {net load} {
  set graph {}
  foreach segment [wire_segments $net] {
    lassign $segment layer x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    dict lappend graph "$x0 $y0" [list "$x1 $y1" $length]
    dict lappend graph "$x1 $y1" [list "$x0 $y0" $length]
  }
  if {$graph == {}} {
    return 0
  }
  set ends {}
  foreach term [list [driver_of $net] $load] {
    lassign [pin_xy $term] x y
    set best ""
    foreach node [dict keys $graph] {
      lassign $node node_x node_y
      set gap [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$best == "" || $gap < $best_gap} {
        set best $node
        set best_gap $gap
      }
    }
    lappend ends $best
  }
  lassign $ends from to
  set reached [dict create $from 0]
  set stack [list $from]
  while {$stack != {}} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {![dict exists $reached $next]} {
        dict set reached $next [expr {[dict get $reached $node] + $length}]
        lappend stack $next
      }
    }
  }
  return [expr {[dict exists $reached $to] ? [dict get $reached $to] : 0}]
}

# reach of each lane: the macro's read enable, the read clock gate and the read pointer,
# through up to twelve levels of logic past the tree. Each way is kept as its nets and the load
# it takes on each. Its wire is the routed wire along it, and its nets' wire is the sum of the
# whole nets, an upper bound that the global route also gives.
proc tree_hops {net load} {
  set hops [list [list $net $load]]
  while {[dict exists $::parent $net]} {
    set hop [dict get $::parent $net]
    set hops [linsert $hops 0 $hop]
    set net [lindex $hop 0]
  }
  return $hops
}

proc hops_length {hops} {
  set nets 0
  set path 0
  foreach hop $hops {
    lassign $hop net load
    if {![dict exists $::lengths $net]} {
      dict set ::lengths $net [net_length $net]
    }
    incr nets [dict get $::lengths $net]
    if {$::source == "wires"} {
      incr path [wire_path $net $load]
    }
  }
  return [list $path $nets]
}

set lengths {}
set reached {}
set seen {}
set frontier [lmap iterm $sinks {list [$iterm getInst] [tree_hops [$iterm getNet] $iterm]}]
for {set level 0} {$level < 12 && $frontier != {}} {incr level} {
  set next {}
  foreach item $frontier {
    lassign $item inst hops
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    foreach net [pin_nets $inst out] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set way [concat $hops [list [list $net $iterm]]]
        set load [$iterm getInst]
        set name [plain [$load getName]]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^g_lane\[([0-9]+)\]\.u_fifo\.(u_sram\.u_macro|u_read_gate\.|read_ptr\[)} $name -> lane part]
            && (($part == "u_sram.u_macro" && $pin == "ren_in") || ($part == "u_read_gate." && $pin == "ENA")
              || ($part == "read_ptr\[" && $pin == "D"))} {
          set target [dict get {u_sram.u_macro ren_in u_read_gate. gate read_ptr\[ pointer} $part]
          set key "$lane $target"
          if {![dict exists $reached $key] || [distance $iterm] > [lindex [dict get $reached $key] 1]} {
            dict set reached $key [list $iterm [distance $iterm] {*}[hops_length $way]]
          }
        }
        if {![is_register $load]} {
          lappend next [list $load $way]
        }
      }
    }
  }
  set frontier $next
}

set lanes [lsort -integer -unique [lmap macro $macros {
  regexp {^g_lane\[([0-9]+)\]} [plain [$macro getName]] -> lane
  set lane
}]]

set reach_file [open [file join $out_dir ${stem}_reach.tsv] w]
puts $reach_file [join {lane ren_in ren_in_um ren_in_wire_um ren_in_nets_um gate gate_um gate_wire_um gate_nets_um
  pointer pointer_um pointer_wire_um pointer_nets_um} "\t"]
set missing {}
set farthest_pin 0
foreach lane $lanes {
  set row [list $lane]
  foreach target {ren_in gate pointer} {
    if {![dict exists $reached "$lane $target"]} {
      lappend missing "lane $lane $target"
      lappend row - - - -
      continue
    }
    lassign [dict get $reached "$lane $target"] iterm span wire nets
    if {$target == "ren_in"} {
      set farthest_pin [expr {max($farthest_pin, $span)}]
    }
    if {$source == "wires"} {
      set wire [format %.2f [um $wire]]
    } else {
      set wire -
    }
    lappend row [term_name $iterm] [format %.2f [um $span]] $wire [format %.2f [um $nets]]
  }
  puts $reach_file [join $row "\t"]
  puts [format "centre line: enable reach lane %2d  ren_in %6s um, %6s um of wire, %6s um of nets  read gate %6s um  read pointer %6s um" \
    $lane {*}[lrange $row 2 4] [lindex $row 6] [lindex $row 10]]
}
close $reach_file
if {$missing != {}} {
  utl::error FLW 1048 "centre line: the lockstep enable does not reach [join $missing {, }]"
}
puts [format "centre line: enable to the farthest ren_in pin %.2f um (Manhattan)" [um $farthest_pin]]
