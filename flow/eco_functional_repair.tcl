load_timing
worst_slacks routed

# old cells are held, so repair can only size new cells and buffer nets
# Every cell of the start database that the ECO did not add is old, and whatever this step
# adds is new.
set new_names [read_list [file join $work new_cells.txt]]
set ::old_names {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $new_names [$inst getName]] < 0} {
    dict set ::old_names [$inst getName] 1
  }
}
proc is_old {inst} {
  dict exists $::old_names [$inst getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE" && [is_old $inst]} {
    $inst setDoNotTouch 1
  }
}

# Old cells are locked for the whole step, because the repair legalizes what it inserts, and
# fillers are out while it works.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![is_filler $inst] && [is_old $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# ends of the changed cones: inputs of new and changed registers, and the scan input after each new flop
proc end_pin {inst_name pin} {
  set inst [sta::find_instance $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 980 "eco functional: no instance $inst_name in the timer"
  }
  return [sta::find_pin [get_full_name $inst]/$pin]
}
set ends {}
foreach name [read_list [file join $work added_flops.txt]] {
  foreach pin {D SI RESETN SETN} {
    if {[[$block findInst $name] findITerm $pin] != "NULL"} {
      lappend ends [end_pin $name $pin]
    }
  }
}
foreach line [read_list [file join $work changed_registers.txt]] {
  lappend ends [end_pin {*}$line]
}
foreach line [read_list [file join $work stitched.txt]] {
  lappend ends [end_pin [lindex $line 3] SI]
}

proc end_slacks {ends} {
  set setup 1e9
  set hold 1e9
  foreach pin $ends {
    set setup [expr {min($setup, [pin_slack $pin max])}]
    set hold [expr {min($hold, [pin_slack $pin min])}]
  }
  return [list $setup $hold]
}

proc worst_setup {} {
  set worst 1e9
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay max -scene [$scene name] -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# place what the repair added or changed, route its nets, fill again and extract
proc settle {before stage} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] != [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $name
    }
  }
  set changed [lsort $changed]
  place_new $changed
  lappend ::removed_fillers {*}[restore_fillers $changed]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] != [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach net [signal_nets $inst] {
        lappend nets [$net getName]
      }
    }
  }
  incr ::rerouted [route_nets $nets]

  # New fillers would take the names of removed ones at the same sites, so they are renamed.
  set present {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      dict set present [$inst getName] 1
    }
  }
  filler_placement $::env(FILL_CELLS)
  foreach inst [$block getInsts] {
    if {[is_filler $inst] && ![dict exists $present [$inst getName]]} {
      set name eco_[$inst getName]
      while {[$block findInst $name] != "NULL"} {
        append name _
      }
      $inst rename $name
    }
  }
  check_placement
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts "eco functional: $stage [llength $changed] cells added or changed"
}

set ::removed_fillers {}
set ::rerouted 0
lassign [end_slacks $ends] setup hold
puts [format "eco functional: changed cones before repair: setup %.1f ps, hold %.1f ps" $setup $hold]

# new loads of an old net behind a buffer of their own, placed at the net's driver
proc isolate {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {[$net isDoNotTouch]} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_old [$iterm getInst]]} {
      lappend loads [sta::find_pin [get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $loads]} {
    return 0
  }
  set driver [net_driver $net]
  insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_isolate -net_name eco_isolate_net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match eco_isolate* [$inst getName]] && [$inst getPlacementStatus] != "LOCKED" && $driver != "NULL"} {
      $inst setLocation {*}[$driver getLocation]
    }
  }
  return 1
}

# slew and capacitance
# A buffer that the repair puts on an old net is taken out again, so the old net keeps its old
# loads. Where the net has new loads, they are moved behind a buffer of their own instead, and
# the rest was out of the limits before the ECO as well.
proc repair_new_nets {} {
  set block [ord::get_db_block]
  set before [snapshot]
  repair_design
  set undone {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [net_driver $input]
    if {$driver != "NULL" && ![is_old $driver]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $held
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set undone [$input getName] 1
  }
  return [dict keys $undone]
}
lift_fillers
set before [snapshot]
set undone [repair_new_nets]
set isolated 0
foreach net_name $undone {
  incr isolated [isolate $net_name]
}
set left [repair_new_nets]
puts "eco functional: [llength $undone] old nets given back their loads, new loads moved behind a buffer on $isolated, [llength $left] left as they were"

# setup
# A new load on an old net slows the old paths through it. On every path within 5 ps of missing,
# the margin that the power recovery leaves, the new loads of each old net are moved behind a
# buffer of their own, so the old cells stay as they are. The repair's own setup pass would
# buffer old loads too, and the old cells are held.
proc isolate_new_loads {} {
  set block [ord::get_db_block]
  set split {}
  foreach scene [sta::scenes] {
    foreach path_end [find_timing_paths -path_delay max -scene [$scene name] -slack_max 5 \
        -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] != "output" || [get_property $pin is_port]} {
          continue
        }
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $cell_name]
        if {$inst == "NULL"} {
          set inst [$block findInst [db_name $cell_name]]
        }
        if {![is_old $inst]} {
          continue
        }
        set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
        dict set split [$net getName] 1
      }
    }
  }
  set count 0
  foreach net_name [dict keys $split] {
    incr count [isolate $net_name]
  }
  puts "eco functional: new loads moved behind a buffer on $count nets of paths within 5 ps"
  return $count
}
incr isolated [isolate_new_loads]

# hold on the changed cones alone
# Delay cells go at each end that misses the margin while its setup keeps twice the margin,
# as in the routed repair; the whole design's hold repair would pad old ends too.
proc mend_hold {ends} {
  set cells 0
  foreach pin $ends {
    for {set count 0} {$count < 8} {incr count} {
      set hold [pin_slack $pin min]
      set setup [pin_slack $pin max]
      if {$hold >= $::env(HOLD_SLACK_MARGIN) || $setup < 2 * $::env(HOLD_SLACK_MARGIN)} {
        break
      }
      # the load cell itself is not changed, so its hold may be lifted for the insertion
      set load_name [get_full_name [get_cells -of_objects $pin]]
      set load [[ord::get_db_block] findInst $load_name]
      if {$load == "NULL"} {
        set load [[ord::get_db_block] findInst [db_name $load_name]]
      }
      $load setDoNotTouch 0
      insert_buffer -load_pins $pin -buffer_cell HB2xp67_ASAP7_75t_R -buffer_name eco_hold -net_name eco_hold_net
      if {[is_old $load]} {
        $load setDoNotTouch 1
      }
      incr cells
    }
    if {$count} {
      puts [format "eco functional: %s hold %.1f ps, setup %.1f ps after %d delay cells" [get_full_name $pin] $hold $setup $count]
    }
  }
  return $cells
}
# Old ends whose clock leaf took a new flop can lose hold too: every end under the margin is
# mended, as the routed repair does. None was under it before the ECO.
proc low_hold_ends {ends} {
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scene [$scene name] -slack_max $::env(HOLD_SLACK_MARGIN) \
        -group_path_count 50 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port] && [lsearch -exact $ends $pin] < 0} {
        lappend ends $pin
      }
    }
  }
  return $ends
}
set delay_cells [mend_hold [low_hold_ends $ends]]
settle $before repair

# a second round where the routed wires still miss
lassign [end_slacks $ends] setup hold
if {$hold < $::env(HOLD_SLACK_MARGIN) || [llength [low_hold_ends {}]] || [worst_setup] < 0} {
  lift_fillers
  set before [snapshot]
  incr isolated [isolate_new_loads]
  incr delay_cells [mend_hold [low_hold_ends $ends]]
  settle $before mend
  lassign [end_slacks $ends] setup hold
}
puts [format "eco functional: changed cones after repair: setup %.1f ps, hold %.1f ps, %d delay cells, %d nets split" $setup $hold $delay_cells $isolated]
set missed [worst_slacks final]

write_list [file join $work removed_fillers_repair.txt] $::removed_fillers
write_list [file join $work rerouted_repair.txt] [list $::rerouted]
write_list [file join $work end_slacks.txt] [list [format "%.1f %.1f %d" $setup $hold $delay_cells]]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
write_list [file join $work final_cells.txt] [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}]
if {$missed} {
  orfs_write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
  utl::error FLW 981 "eco functional: $missed scene and check pairs miss after the repair"
}
orfs_write_db $::env(ECO_OUTPUT)
