set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set rows [open $::env(CLOCK_ROWS) w]

# one corner per session
set process [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_$process] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# layout
set layout $::env(CLOCK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $layout
}
read_sdc $::env(CLOCK_SDC)

# parasitics
# The clock-tree database has no routes, so its wires are estimated from placement. A routed DEF takes
# the sign-off SPEF when that is newer, and is extracted otherwise. Sign-off writes a SPEF for each
# corner, and the session reads its own corner's where it stands beside the one named.
set spef $::env(CLOCK_SPEF)
if {$spef ne "" && [file exists [file join [file dirname $spef] $process.spef]]} {
  set spef [file join [file dirname $spef] $process.spef]
}
if {[file extension $layout] eq ".odb"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {$spef ne "" && [file mtime $spef] > [file mtime $layout]} {
  read_spef $spef
  set parasitics "sign-off SPEF [file tail $spef]"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CLOCK_ROWS).spef
  read_spef $::env(CLOCK_ROWS).spef
  set parasitics "extracted with the platform's RC rules"
}
if {$::env(CLOCK_EXTRA) ne ""} {
  source $::env(CLOCK_EXTRA)
}
set_propagated_clock [all_clocks]

# sinks by domain
# The divider, the rate mux flops, their reset synchronizer and the edge marker sit on core_pll ahead of
# the test mux, so they are not core registers.
set pin_side {u_clock_reset.u_core_div2.* u_clock_reset.u_rate_mux.* u_clock_reset.u_pll_rst_sync.* u_clock_reset.core_edge*}
set sinks [concat [all_registers -edge_triggered -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] -filter "name == rclk || name == wclk"]]
set domains {}
set unclocked 0
foreach pin $sinks {
  set inside 1
  foreach pattern $pin_side {
    if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} {
      set inside 0
    }
  }
  if {!$inside} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [lindex $clocks 0]
  if {$clock in {core_pll core_div2}} {
    set clock core
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts $rows "error $clock [get_full_name $pin] has no arrival"
    continue
  }
  dict lappend domains $clock [list $arrival [get_full_name $pin]]
}

puts $rows "# [string toupper $mode] $corner: $layout, parasitics $parasitics, $unclocked sinks without exactly one clock"

# insertion and skew
set row "%-5s  %-6s  %-8s  %-9s  %7.1f  %5s  %6d  %-6s  %s"
set insertion_limit [dict get {full {core 380 pclk 380} half {core 450 pclk 380} shift {}} $mode]
set skew_limit 60
dict for {domain arrivals} $domains {
  if {$mode eq "shift"} {
    break
  }
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  if {[dict exists $insertion_limit $domain]} {
    set limit [dict get $insertion_limit $domain]
    puts $rows [format $row $mode $corner $domain insertion $latest $limit [llength $arrivals] \
      [expr {$latest <= $limit ? "pass" : "over"}] $latest_pin]
  }
  puts $rows [format $row $mode $corner $domain skew $skew $skew_limit [llength $arrivals] \
    [expr {$skew <= $skew_limit ? "pass" : "over"}] $earliest_pin]
}

# clock-path slew, where the mode's constraints limit it
set slew_limit ""
set constraints [open $::env(CLOCK_SDC)]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} $line -> value]} {
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
close $constraints
if {$slew_limit ne ""} {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $rows [format $row $mode $corner clocks slew $worst $slew_limit $count \
    [expr {$count > 0 && $worst <= $slew_limit ? "pass" : "over"}] $worst_pin]
}
close $rows
