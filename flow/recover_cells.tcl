# power recovery by slack
# Cells with setup slack to spare take a smaller drive or a slower threshold voltage. The
# design must be loaded with every mode at both corners and extracted, with the incremental
# global route open. Wires are left to the caller, which routes the nets of changed cells
# again, and hold is left to the hold repair that follows.

# setup guard, in ps
# Resized cells are timed on the wires routed for their old pins. Recovery leaves thousands of
# paths at its target, and routing the nets of resized cells again moved the worst of them by
# up to 10 ps in trials, so the caller checks the new routes against the same guard. Release
# 1.1 had 5 ps, which took FULL setup at SS from +16.8 to +3.9 ps in sign-off's reading.
set recover_guard $::env(FLOW_RECOVER_GUARD)
set recover_setup [expr {$::env(SETUP_SLACK_MARGIN) + $recover_guard}]
set recover_block [ord::get_db_block]

# cells kept as they are
# Hold delay cells, the whole clock network up to its sources (buffers, muxes, gates, the
# divider and the test mux selects), clock gates and the SRAMs. Cells already marked
# dont_touch keep their mark, and only the marks set here are lifted again.
proc recover_clock_cells {block} {
  set cells {}
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] == "CLOCK"} {
      lappend nets $net
    }
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      dict set cells [$inst getName] $inst
      set registered [expr {[lsearch [lmap mterm [[$inst getMaster] getMTerms] {$mterm getSigType}] CLOCK] >= 0}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        if {$registered && [[$iterm getMTerm] getSigType] != "CLOCK"} {
          continue
        }
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cells
}

set recover_clock [recover_clock_cells $recover_block]
# From release 1.3 the scan enable tree's buffers are held too. Only its nets were kept, and
# the stage took its upper buffers from BUFx12f to BUFx3, which broke the slew limit below them.
set recover_held {}
foreach inst [$recover_block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if {[dict exists $recover_clock $name] || [$master isBlock] || [string match ICG* [$master getName]] \
        || [string match hold* $name] || [string match core_edge_delay* $name] \
        || ($::env(FLOW_RECOVER_VERSION) >= 2 && [string match scan_en_buffer_* $name])} {
    $inst setDoNotTouch 1
    lappend recover_held $inst
  }
}
puts "recover: [llength $recover_held] cells held, [dict size $recover_clock] in the clock network"

# paths under the guard
# The repair takes itself back whole if any end ends under both its margin and the slack that
# it had. Every cell on a path that is already under the margin in some scene is held, and so
# is every other load of their nets, since their pin capacitance sets the path's delays. Those
# ends then stay as they are while the rest is sized.
proc recover_hold_late {block margin} {
  set late {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack == "INF" || $slack >= $margin} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {$inst != "NULL"} {
      dict set late [$inst getName] $inst
    }
  }
  set loads {}
  foreach inst [dict values $late] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $late [[$load getInst] getName]]} {
          dict set loads [[$load getInst] getName] [$load getInst]
        }
      }
    }
  }
  set held {}
  foreach inst [concat [dict values $late] [dict values $loads]] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "recover: [llength $held] more cells held, on [dict size $late] cells' paths under [format %.1f $margin] ps and their loads"
  return $held
}

# setup floor of each scene
# The guard is meant for the mode that the earlier stages close, at the slow corner. The other
# modes keep the worst setup that they had before, where that lies above the guard, so that
# HALF keeps the margin it was given. The changes on a path under the floor of its scene are
# taken back.
if {$::env(FLOW_RECOVER_VERSION) >= 2} {
  set recover_floors {}
  foreach {mode sdc} $::env(FLOW_ECO_SDC) {
    set mode [string toupper $mode]
    foreach corner {slow fast} {
      set floor $recover_setup
      if {$corner == "slow" && [file normalize $sdc] != [file normalize $::env(SDC_FILE)]} {
        set path [lindex [find_timing_paths -path_delay max -scenes ${mode}_slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path != ""} {
          set floor [expr {max($floor, [get_property $path slack])}]
        }
      }
      lappend recover_floors ${mode}_$corner $floor
      puts [format "recover: setup floor %-11s %8.1f ps" ${mode}_$corner $floor]
    }
  }
} else {
  set recover_floors $recover_setup
}

set recover_masters {}
foreach inst [$recover_block getInsts] {
  dict set recover_masters [$inst getName] [[$inst getMaster] getName]
}

# size down and swap threshold voltage
# The repair leaves LOCKED cells alone, so the cells that the caller locked are released for
# it and locked again after. The limits allow no larger cell and no leakier threshold voltage,
# so every change fits in its old sites.
set recover_locked {}
foreach inst [$recover_block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED" && ![$inst isDoNotTouch]} {
    $inst setPlacementStatus PLACED
    lappend recover_locked $inst
  }
}
set_opt_config -limit_sizing_area 1.0 -limit_sizing_leakage 1.0
if {$::env(FLOW_RECOVER_VERSION) >= 2} {
  # The repair also takes itself back when a held end reads a few tenths of a ps lower at its
  # end than at its start, or when a few of the ends that it brings down to the margin end just
  # under it on its own estimate of the new wires. Each margin is tried first with the ends
  # under it timed, so that a held end stays the worst, then with them set false, so that
  # their drift does not count, and then 5 and 10 ps higher.
  foreach extra {0 5 10} {
    set margin [expr {$recover_setup + $extra}]
    lappend recover_held {*}[recover_hold_late $recover_block $margin]
    set ends {}
    foreach scene [sta::scenes] {
      foreach path [find_timing_paths -path_delay max -scenes [$scene name] -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
      }
    }
    set resized 0
    foreach hide [expr {[dict size $ends] ? {0 1} : {0}}] {
      if {$hide} {
        foreach {mode sdc} $::env(FLOW_ECO_SDC) {
          set_mode [string toupper $mode]
          set_false_path -setup -to [dict values $ends]
        }
      }
      repair_timing -recover_power 100 -setup_margin $margin -verbose \
        {*}[expr {[info exists ::env(FLOW_RECOVER_ARGS)] ? $::env(FLOW_RECOVER_ARGS) : ""}]
      if {$hide} {
        foreach {mode sdc} $::env(FLOW_ECO_SDC) {
          set_mode [string toupper $mode]
          unset_path_exceptions -setup -to [dict values $ends]
        }
      }
      foreach inst [$recover_block getInsts] {
        if {[dict exists $recover_masters [$inst getName]] && [dict get $recover_masters [$inst getName]] != [[$inst getMaster] getName]} {
          incr resized
        }
      }
      puts "recover: $resized cells changed by the repair at [format %.1f $margin] ps, [dict size $ends] ends under it\
        [expr {$hide ? "set false" : "timed"}]"
      if {$resized} {
        break
      }
    }
    if {$resized} {
      break
    }
  }
} else {
  repair_timing -recover_power 100 -setup_margin $recover_setup -verbose \
    {*}[expr {[info exists ::env(FLOW_RECOVER_ARGS)] ? $::env(FLOW_RECOVER_ARGS) : ""}]
}
reset_opt_config -limit_sizing_area -limit_sizing_leakage
foreach inst $recover_locked {
  $inst setPlacementStatus LOCKED
}

proc recover_changed {block masters} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] != [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  return $changed
}

# changes taken back on late paths
# Every changed cell on a path under the margin gets its old master again, in rounds until
# no such path is left. The scenes are named, since a search without them takes the first alone.
proc recover_undo {block masters margin} {
  set total 0
  set ports 0
  for {set round 1} {$round <= 10} {incr round} {
    set changed [recover_changed $block $masters]
    set undone 0
    set scenes [lmap scene [sta::scenes] {$scene name}]
    if {$::env(FLOW_RECOVER_VERSION) >= 2} {
      set paths {}
      foreach {scene floor} $margin {
        lappend paths {*}[find_timing_paths -path_delay max -scenes $scene -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1]
      }
    } else {
      set paths [find_timing_paths -path_delay max -scenes $scenes -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
    }
    foreach path $paths {
      foreach point [get_property $path points] {
        # the timer's names drop the escapes that the database keeps
        set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
        if {$::env(FLOW_RECOVER_VERSION) >= 2 && $inst == "NULL"} {
          # a port
          incr ports
          continue
        }
        set name [$inst getName]
        if {[dict exists $changed $name]} {
          [dict get $changed $name] swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
          dict unset changed $name
          incr undone
        }
      }
    }
    incr total $undone
    if {$undone == 0} {
      break
    }
  }
  if {$::env(FLOW_RECOVER_VERSION) >= 2} {
    puts "recover: $total changes taken back on paths under the floor of their scene, $ports points at ports passed over"
  } else {
    puts "recover: $total changes taken back on paths under [format %.1f $margin] ps"
  }
  return $total
}
# registers toward RVT
# The repair leaves registers as they are, though their clock pins draw most of their power:
# at TT an SDFHx1 takes about 17% more there in LVT and 60% more in SLVT than in RVT. Each LVT
# or SLVT register tries RVT, which has the same pins, and keeps it if every path through it
# keeps the setup margin and hold stays at the hold margin or where it was.
proc recover_registers {block margin_setup margin_hold} {
  set kept 0
  set tried 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^((SDF|DFF)[A-Za-z0-9]+_ASAP7_75t_)(L|SL)$} $master -> base]} {
      continue
    }
    set rvt [[ord::get_db] findMaster ${base}R]
    if {$rvt == "NULL"} {
      continue
    }
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction != internal"]
    set holds {}
    foreach pin $pins {
      lappend holds [get_property $pin slack_min]
    }
    incr tried
    $inst swapMaster $rvt
    set fits 1
    foreach pin $pins hold $holds {
      set setup [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if {($setup != "INF" && $setup < $margin_setup) || ($early != "INF" && $early < min($margin_hold, $hold))} {
        set fits 0
        break
      }
    }
    if {$fits} {
      incr kept
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  puts "recover: $kept of $tried LVT and SLVT registers take RVT"
}
recover_registers $recover_block $recover_setup $::env(HOLD_SLACK_MARGIN)
recover_undo $recover_block $recover_masters $recover_floors

# resized cells near the floor
# A resized cell has other pins, so every net on it is routed again, and the new routes took a
# path that the repair had left above the guard to -0.6 ps on one layout, with none of its own
# cells changed. A resized cell on a path within 10 ps of its scene's floor, or on a net of
# such a path, therefore takes its old master back before anything is routed. Threshold swaps
# keep their wires and stay.
proc recover_undo_resized {block masters floors allowance} {
  set resized {}
  foreach {name inst} [recover_changed $block $masters] {
    if {[cell_footprint [dict get $masters $name]] != [cell_footprint [[$inst getMaster] getName]]} {
      dict set resized $name $inst
    }
  }
  set undone 0
  foreach {scene floor} $floors {
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max [expr {$floor + $allowance}] -group_path_count 1000000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {$inst == "NULL"} {
          continue
        }
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net == "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $resized $name]} {
            [dict get $resized $name] swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
            dict unset resized $name
            incr undone
          }
        }
      }
    }
  }
  puts "recover: $undone resized cells take their old master back on paths within [format %.1f $allowance] ps of the floor"
}
if {$::env(FLOW_RECOVER_VERSION) >= 2} {
  recover_undo_resized $recover_block $recover_masters $recover_floors 10
}

# changes taken back near the slew limit
# From release 1.7. The repair sizes down without a look at slew: on the first 625 ps layout it
# took a BUFx2 on a 26 um net to HB1xp67, whose load then read 344 ps here and 326 ps in
# sign-off against the 320 ps limit. A changed cell whose output net comes within a fifth of
# the limit at any pin takes its old master back, the margin that the routed repair keeps.
proc recover_undo_slew {block masters fraction} {
  set undone 0
  set limit [sta::max_slew_check_limit]
  foreach {name inst} [recover_changed $block $masters] {
    set cell [get_cells -quiet $name]
    if {$cell == ""} {
      utl::error FLW 975 "recover: the timer does not find the changed cell $name"
    }
    set worst 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]] {
        set slew [get_property $pin slew_max]
        if {$slew != "INF" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst > $fraction * $limit} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
      incr undone
    }
  }
  puts [format "recover: %d changed cells take their old master back, their nets over %.0f ps of slew" $undone [expr {$fraction * $limit}]]
}
if {$::env(FLOW_RECOVER_VERSION) >= 3} {
  recover_undo_slew $recover_block $recover_masters 0.8
}

foreach inst $recover_held {
  $inst setDoNotTouch 0
}

proc recover_report {block masters} {
  set kinds {}
  foreach {name inst} [recover_changed $block $masters] {
    regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [dict get $masters $name] -> old_base old_vt
    regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> new_base new_vt
    if {$old_base == $new_base} {
      dict incr kinds "threshold voltage $old_vt to $new_vt"
    } elseif {$old_vt == $new_vt} {
      dict incr kinds "smaller drive"
    } else {
      dict incr kinds "smaller drive, threshold voltage $old_vt to $new_vt"
    }
  }
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "recover: %6d  %s" $count $kind]
  }
}
recover_report $recover_block $recover_masters
