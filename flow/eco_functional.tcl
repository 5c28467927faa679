source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(ECO_STEP)
set work $::env(ECO_WORK)
set ::thread_count $::env(ECO_THREADS)
set_thread_count $::thread_count

foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# names
# The netlist writes a bus bit inside a name as name[3]; the database escapes both brackets.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc read_list {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines {}]
}

proc write_list {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_filler {inst} {
  expr {[[$inst getMaster] getType] == "CORE_SPACER"}
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# timing in every mode at both corners, as the routed repair loads it
proc load_timing {} {
  foreach {mode sdc} $::env(FLOW_ECO_SDC) {
    set mode [string toupper $mode]
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set ::clock_tree_built 1
  foreach {mode sdc} $::env(FLOW_ECO_SDC) {
    set_mode [string toupper $mode]
    source $sdc
    set_propagated_clock [all_clocks]
  }
}

proc worst_slacks {stage} {
  set lines {}
  set missed 0
  foreach scene [sta::scenes] {
    foreach check {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $check -scene [$scene name] -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst == "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$worst == ""} {
        continue
      }
      lassign $worst slack endpoint
      set line [format "%-8s %-11s %-5s %8.1f ps at %s" $stage [$scene name] [expr {$check == "max" ? "setup" : "hold"}] $slack $endpoint]
      puts "eco functional: $line"
      lappend lines $line
      if {$slack < 0} {
        incr missed
      }
    }
  }
  write_list [file join $::work slacks_$stage.txt] $lines
  return $missed
}

# worst slack of one pin over every scene
proc pin_slack {pin check} {
  set worst 1e9
  foreach scene [sta::scenes] {
    if {[catch {find_timing_paths -path_delay $check -to $pin -scene [$scene name]} paths] || ![llength $paths]} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# filler cells
# Every filler is taken out before new cells are legalized, and put back afterwards with its
# own name, master and place wherever no new cell now stands.
proc lift_fillers {} {
  set ::fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      lappend ::fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
}

proc restore_fillers {new_names} {
  set block [ord::get_db_block]
  set taken {}
  foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed {}
  foreach filler $::fillers {
    lassign $filler name master x y orient status
    set master [[ord::get_db] findMaster $master]
    set width [$master getWidth]
    set clash 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $removed
}

# legalize the new cells alone
proc place_new {new_names} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact -sorted $new_names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed are routed again
# Reconnecting each pin tells the incremental global route that the net changed.
proc route_nets {net_names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    if {$net != "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  global_route -start_incremental
  foreach net $nets {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
    }
    $net setDoNotTouch $net_held
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco functional: [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -verbose 1
  return [llength $nets]
}

source [file join [file dirname [info script]] eco_functional_$step.tcl]
