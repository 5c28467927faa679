foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db $::env(METAL_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# FULL and HALF at both corners, on the flow's own extraction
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

# each patch load, and the path through each used spare where the database has it
set lines {}
set ends [lmap load $patch_loads {string cat [lindex $load 0] / [lindex $load 1]}]
set spares {}
set used [expr {[file exists [file join $work spares_used.txt]] ? [read_list [file join $work spares_used.txt]] : {}}]
foreach {label kind near pins} $patch_spares {
  set line [lsearch -inline -index 1 $used $label]
  set cell [lindex $line 2]
  if {$cell ne "" && [$block findInst $cell] != "NULL" && [[[$block findInst $cell] findITerm Y] getNet] != "NULL"} {
    lappend spares $cell/Y
  }
}

# worst path over every path group
proc worst {check scene args} {
  set found ""
  foreach path [find_timing_paths -path_delay $check -scene $scene -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$found ne ""} {
    lset found 0 [format %.1f [lindex $found 0]]
  }
  return $found
}

foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    foreach end $ends {
      set found [worst $check $scene -to $end]
      if {$found ne ""} {
        lappend lines [format "timing %-10s %-5s %8s ps at %s from %s" $scene $name [lindex $found 0] [lindex $found 2] [lindex $found 1]]
      }
    }
    foreach pin $spares {
      set found [worst $check $scene -through $pin]
      if {$found ne ""} {
        lappend lines [format "timing %-10s %-5s %8s ps through %s to %s from %s" $scene $name [lindex $found 0] $pin [lindex $found 2] [lindex $found 1]]
      }
    }
  }
}
foreach line $lines {
  puts "metal ECO: $line"
}
write_list $::env(METAL_TIMING) $lines
