# write-mask ties shared, from release 1.6
# Sourced after the placement repair, which gives every SRAM write-mask pin a tie cell of its
# own. Each run of four neighbouring pins on an edge keeps one tie, the one nearest the middle
# of the run, if it stands within 10 um of each pin of the run; the derivation of both figures
# is in "Layout 1", section "Tie cells". The shared nets are dont_touch, because the later
# repairs would give each pin its own tie again.
if {$::env(FLOW_TIE_SHARE)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set run_length 4
  set reach [expr {10.0 * $dbu}]

  proc tie_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        return $iterm
      }
    }
    return NULL
  }

  proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set ties_before 0
  set ties_after 0
  set pins_shared 0
  set runs_left 0
  set farthest 0
  set tie_area 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    # tied write-mask pins by edge
    set macro_box [$macro getBBox]
    set edges {}
    foreach iterm [$macro getITerms] {
      if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set tie ""
      if {$net != "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 2} {
        set driver [tie_driver $net]
        if {$driver != "NULL"} {
          set tie [$driver getInst]
        }
      }
      lassign [centre [$iterm getBBox]] x y
      if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set edge west
      } else {
        set edge east
      }
      dict lappend edges $edge [list $y $x $iterm $tie]
    }

    # runs of neighbouring pins tied alike
    # A pin without a tie of its own ends a run, so that no shared net passes another net's pin.
    dict for {edge pins} $edges {
      set pins [lsort -integer -index 0 $pins]
      set runs {}
      set run {}
      foreach pin $pins {
        set tie [lindex $pin 3]
        set master [expr {$tie eq "" ? "" : [[$tie getMaster] getName]}]
        if {[llength $run] == $run_length || ([llength $run] && $master ne $run_master)} {
          lappend runs $run
          set run {}
        }
        set run_master $master
        if {$tie ne ""} {
          lappend run $pin
        }
      }
      if {[llength $run]} {
        lappend runs $run
      }

      foreach run $runs {
        incr ties_before [llength $run]
        set middle_y [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2.0}]
        set middle_x [lindex $run 0 1]
        set keep ""
        set best 0
        foreach pin $run {
          lassign [centre [[lindex $pin 3] getBBox]] tie_x tie_y
          set distance [expr {abs($tie_x - $middle_x) + abs($tie_y - $middle_y)}]
          if {$keep eq "" || $distance < $best} {
            set keep [lindex $pin 3]
            set shared_net [[lindex $pin 2] getNet]
            set best $distance
          }
        }
        lassign [centre [$keep getBBox]] tie_x tie_y
        set worst 0
        foreach pin $run {
          set worst [expr {max($worst, abs($tie_x - [lindex $pin 1]) + abs($tie_y - [lindex $pin 0]))}]
        }
        if {[llength $run] == 1 || $worst > $reach} {
          incr ties_after [llength $run]
          if {[llength $run] > 1} {
            incr runs_left
          }
          continue
        }

        foreach pin $run {
          set tie [lindex $pin 3]
          if {$tie == $keep} {
            continue
          }
          set iterm [lindex $pin 2]
          set old_net [$iterm getNet]
          set tie_area [expr {$tie_area + [[$tie getMaster] getWidth] * [[$tie getMaster] getHeight]}]
          $iterm disconnect
          $iterm connect $shared_net
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old_net
        }
        $shared_net setDoNotTouch 1
        incr ties_after
        incr pins_shared [llength $run]
        set farthest [expr {max($farthest, $worst)}]
      }
    }
  }
  if {!$ties_before} {
    utl::error FLW 990 "tie share: no SRAM write-mask pin with a tie of its own"
  }
  puts [format "tie share: %d write-mask ties before, %d after, %d pins on shared ties, %d runs left alone, tie at most %.2f um from its pins, %.2f um2 freed" \
    $ties_before $ties_after $pins_shared $runs_left [expr {$farthest / double($dbu)}] [expr {$tie_area / double($dbu * $dbu)}]]
}
