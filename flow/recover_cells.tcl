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
set recover_held {}
foreach inst [$recover_block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if {[dict exists $recover_clock $name] || [$master isBlock] || [string match ICG* [$master getName]] \
        || [string match hold* $name] || [string match core_edge_delay* $name]} {
    $inst setDoNotTouch 1
    lappend recover_held $inst
  }
}
puts "recover: [llength $recover_held] cells held, [dict size $recover_clock] in the clock network"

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
repair_timing -recover_power 100 -setup_margin $recover_setup -verbose \
  {*}[expr {[info exists ::env(FLOW_RECOVER_ARGS)] ? $::env(FLOW_RECOVER_ARGS) : ""}]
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
  for {set round 1} {$round <= 10} {incr round} {
    set changed [recover_changed $block $masters]
    set undone 0
    set scenes [lmap scene [sta::scenes] {$scene name}]
    foreach path [find_timing_paths -path_delay max -scenes $scenes -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        # the timer's names drop the escapes that the database keeps
        set name [[sta::sta_to_db_inst [get_property [get_property $point pin] instance]] getName]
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
  puts "recover: $total changes taken back on paths under [format %.1f $margin] ps"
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
recover_undo $recover_block $recover_masters $recover_setup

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
