foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db $::env(FLOW_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(FLOW_REPORT_DIR)
file mkdir $out

# modes on the global routes, or on the drawn wires of a routed database
# The scenes exist before the parasitics, and the mode constraints are read after them, so that the
# port budgets count from the mean arrival of this tree. HALF is read ahead of FULL, as in the
# routed repair, because the budgets take the mean over the scenes that have the clock.
set extracted [expr {[info exists ::env(FLOW_PARASITICS)] && $::env(FLOW_PARASITICS) eq "extract"}]
set modes {}
foreach {mode sdc} $::env(FLOW_MODE_SDCS) {
  set mode [string toupper $mode]
  lappend modes $mode
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
if {$extracted} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
foreach {mode sdc} $::env(FLOW_MODE_SDCS) {
  set_mode [string toupper $mode]
  source $sdc
  set_propagated_clock [all_clocks]
}

# object queries
# A register is reached at its D pin and left at its clock pin. Scan inputs are left out, since
# the chains are held in the functional modes. A macro is reached at every input but its clocks.
proc is_block {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

proc ends_of {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {[is_block $cell]} {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && !is_clock"]
    } else {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && (name == D || name == ENA)"]
    }
  }
  return $pins
}

proc starts_of {pattern} {
  return [get_cells -quiet $pattern]
}

proc input_ports {pattern} {
  return [get_ports -quiet -filter "direction == input" $pattern]
}

proc output_ports {pattern} {
  return [get_ports -quiet -filter "direction == output" $pattern]
}

# worst path of each endpoint in a query
# Returns endpoints, failing endpoints, WNS, TNS, and the worst path.
proc query_slacks {scene from to} {
  set options [list -path_delay max -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set ends 0
  set failing 0
  set worst ""
  set total 0.0
  set worst_path ""
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    incr ends
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  return [list $ends $failing $worst $total $worst_path]
}

proc failing_ends {scene from to} {
  set options [list -path_delay max -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  lmap path [find_timing_paths {*}$options] {get_full_name [get_property $path endpoint]}
}

proc plain {name} {
  string map {\\ {}} $name
}

# stages of a path
# Each output pin gives a cell stage with its fanout, each input pin a wire stage with the distance
# from its driver, in um, Manhattan between pin centres.
proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

proc fanout_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc path_stages {path} {
  set stages {}
  set previous ""
  set previous_location ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set location [pin_location $pin]
    set name [plain [get_full_name $pin]]
    set cell ""
    if {![get_property $pin is_port]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    set delay [expr {$previous eq "" ? $arrival : $arrival - $previous}]
    if {$previous eq ""} {
      lappend stages [list start $name $cell $delay 0 0.0]
    } elseif {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend stages [list cell $name $cell $delay [fanout_of $pin] 0.0]
    } else {
      lassign $previous_location x0 y0
      lassign $location x1 y1
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
      lappend stages [list wire $name $cell $delay 0 $distance]
    }
    set previous $arrival
    set previous_location $location
  }
  return $stages
}

# the report of one path, which alone shows the clock network delay at its launch
proc report_path_text {path} {
  set start [get_property $path startpoint]
  set options [list -path_delay max -scene $::scene -to [get_property $path endpoint] -format full]
  if {[get_property $start is_port]} {
    lappend options -from $start
  } else {
    lappend options -through $start
  }
  with_output_to_variable text {report_checks {*}$options}
  return $text
}

# arrival at the start, cell and wire delay, the longest wire, and the clocks of a path
# A register's launch is its clock network delay, and a port's that of its budget's reference.
proc summary_of {path} {
  set cells 0.0
  set wires 0.0
  set count 0
  set longest 0.0
  set longest_delay 0.0
  set start 0.0
  foreach stage [path_stages $path] {
    lassign $stage kind name cell delay fanout distance
    switch $kind {
      start {
        set start $delay
      }
      cell {
        set cells [expr {$cells + $delay}]
        incr count
      }
      wire {
        set wires [expr {$wires + $delay}]
        if {$distance > $longest} {
          set longest $distance
          set longest_delay $delay
        }
      }
    }
  }
  set launch 0.0
  set capture [sta::time_sta_ui [$path target_clk_delay]]
  set delays [regexp -all -inline -line {^\s+[-0-9.]+\s+[-0-9.]+\s+clock network delay} [report_path_text $path]]
  if {[llength $delays]} {
    set launch [lindex [lindex $delays 0] 0]
  }
  set clocks [concat [format %.1f $launch] [lmap value [list $capture [sta::time_sta_ui [$path check_crpr]] \
    [sta::time_sta_ui [$path margin]]] {format %.1f $value}]]
  return [list $start $cells $count $wires $longest $longest_delay $clocks]
}

# path classes
# Each row: class, part, start query, end query. A row that matches no path stops the report.
set status_outputs {sts_link_up sts_width* sts_rate sts_lp_req sts_quiesce_req sts_retrain sts_core_edge}
set classes [list \
  [list bus "bus_ready in" {input_ports bus_ready} {}] \
  [list bus "bus_data, bus_valid out" {} {output_ports {bus_data* bus_valid}}] \
  [list status "sts_txq_depth in" {input_ports sts_txq_depth*} {}] \
  [list status "status out" {} [list output_ports $status_outputs]] \
  [list read "C1 SRAM to read register" {starts_of {g_lane[*].u_fifo.u_sram.u_macro}} {ends_of {g_lane[*].u_fifo.read_data*}}] \
  [list read "C2 read register to slot register" {starts_of {g_lane[*].u_fifo.read_data*}} {ends_of {u_lane_xbar.g_slot[*].slot_word_n*}}] \
  [list read "C3 slot register to assembly register" {starts_of {u_lane_xbar.g_slot[*].slot_word_n*}} {ends_of {u_lane_xbar.g_slot[*].g_byte[*].assembly_n*}}] \
  [list read "C4 assembly register to output and skid" {starts_of {u_lane_xbar.g_slot[*].g_byte[*].assembly_n*}} {ends_of {u_bus_out.*}}] \
  [list enable "E to the 16 SRAMs" {starts_of {u_deskew_ctrl.read_enable$*}} {ends_of {g_lane[*].u_fifo.u_sram.u_macro}}] \
  [list enable "E to every end" {starts_of {u_deskew_ctrl.read_enable$*}} {}] \
  [list enable "C0 read address to the SRAMs" {starts_of {g_lane[*].u_fifo.read_ptr*}} {ends_of {g_lane[*].u_fifo.u_sram.u_macro}}] \
  [list deskew "lane flags to the read control" {starts_of {g_lane[*].u_fifo.*}} {ends_of {u_deskew_ctrl.*}}] \
  [list deskew "into the read control" {} {ends_of {u_deskew_ctrl.*}}] \
  [list deskew "read control to the lanes" {starts_of {u_deskew_ctrl.*}} {ends_of {g_lane[*].u_fifo.*}}] \
  [list select "into the selects" {} {ends_of {u_lane_xbar.g_slot[*].slot_select*}}] \
  [list select "selects to the slot registers" {starts_of {u_lane_xbar.g_slot[*].slot_select*}} {ends_of {u_lane_xbar.g_slot[*].slot_word_n*}}] \
  [list controller "into the controller" {} {ends_of {u_link_ctrl.*}}] \
  [list controller "out of the controller" {starts_of {u_link_ctrl.*}} {}] \
  [list controller "into the tick divider" {} {ends_of {u_link_ctrl.tick*}}] \
  [list controller "out of the tick divider" {starts_of {u_link_ctrl.tick*}} {}] \
  [list pipe "PIPE in" {input_ports pipe_*} {}] \
  [list pipe "PIPE out" {} {output_ports pipe_*}] \
  [list ring "ring_in" {input_ports ring_in*} {}] \
  [list ring "ring_out" {} {output_ports ring_out*}] \
  [list ring "ring registers" {} {ends_of {u_reg_ring.*}}]]

set missing {}
foreach mode $modes {
  set scene ${mode}_slow
  set_mode $mode
  set classed {}
  set channel [open [file join $out classes_[string tolower $mode].txt] w]
  foreach row $classes {
    lassign $row class part from_query to_query
    set from [expr {$from_query eq "" ? "" : [eval $from_query]}]
    set to [expr {$to_query eq "" ? "" : [eval $to_query]}]
    if {($from_query ne "" && [llength $from] == 0) || ($to_query ne "" && [llength $to] == 0)} {
      lappend missing "$mode $class: $part matches no object"
      continue
    }
    lassign [query_slacks $scene $from $to] ends failing worst total path
    if {$ends == 0} {
      lappend missing "$mode $class: $part matches no path"
      continue
    }
    foreach end [failing_ends $scene $from $to] {
      dict set classed $end 1
    }
    lassign [summary_of $path] start cells count wires longest longest_delay clocks
    set line [join [list $mode $class $part $ends $failing [format %.1f $worst] [format %.1f $total] \
      [plain [get_full_name [get_property $path startpoint]]] [plain [get_full_name [get_property $path endpoint]]] \
      [format %.1f $start] [format %.1f $cells] $count [format %.1f $wires] [format %.1f $longest] [format %.1f $longest_delay] \
      [format %.1f [get_property $path required]] {*}$clocks] \t]
    puts $channel $line
    puts "class: $line"
  }

  # every failing end of the mode must fall in a class
  set unclassed {}
  foreach end [failing_ends $scene "" ""] {
    if {![dict exists $classed $end]} {
      lappend unclassed $end
    }
  }
  puts $channel [join [list $mode unclassed "failing ends in no class" [llength $unclassed] [join $unclassed " "]] \t]
  close $channel
}

# worst slack by slot and by source lane
# Slot j holds bytes j, j + 16, and so on: its slot, assembly, skid and output registers.
foreach mode $modes {
  set scene ${mode}_slow
  set_mode $mode
  set channel [open [file join $out slots_[string tolower $mode].txt] w]
  for {set slot 0} {$slot < 16} {incr slot} {
    set to [concat [ends_of "u_lane_xbar.g_slot\[$slot\].*"] [ends_of "u_bus_out.g_slot\[$slot\].*"]]
    lassign [query_slacks $scene "" $to] ends failing worst total path
    if {$ends == 0} {
      lappend missing "$mode slot $slot matches no path"
      continue
    }
    puts $channel [join [list $mode $slot $ends $failing [format %.1f $worst] [format %.1f $total] \
      [plain [get_full_name [get_property $path startpoint]]] [plain [get_full_name [get_property $path endpoint]]]] \t]
  }
  close $channel

  set channel [open [file join $out lanes_[string tolower $mode].txt] w]
  for {set lane 0} {$lane < 16} {incr lane} {
    set registers "g_lane\[$lane\].u_fifo.read_data*"
    set fields [list $mode $lane]
    foreach {from to} [list [starts_of "g_lane\[$lane\].u_fifo.u_sram.u_macro"] [ends_of $registers] \
        [starts_of $registers] ""] {
      lassign [query_slacks $scene $from $to] ends failing worst total path
      if {$ends == 0} {
        lappend missing "$mode lane $lane matches no path"
        continue
      }
      lappend fields $ends $failing [format %.1f $worst] [format %.1f $total] [plain [get_full_name [get_property $path endpoint]]]
    }
    puts $channel [join $fields \t]
  }
  close $channel
}

# whole modes, and the ten worst paths of each with their stages
file delete [file join $out modes.txt]
foreach mode $modes {
  set_mode $mode
  set channel [open [file join $out modes.txt] a]
  foreach {check scene} [list max ${mode}_slow min ${mode}_fast] {
    set groups {}
    foreach path [find_timing_paths -path_delay $check -scene $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 1e30] {
      set group [$path path_group_name]
      set slack [get_property $path slack]
      if {![dict exists $groups $group]} {
        dict set groups $group [list 0 0 $slack 0.0]
      }
      lassign [dict get $groups $group] ends failing worst total
      incr ends
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
      dict set groups $group [list $ends $failing [expr {min($worst, $slack)}] $total]
    }
    dict for {group figures} $groups {
      lassign $figures ends failing worst total
      puts $channel [join [list $mode $check $scene $group $ends $failing [format %.1f $worst] [format %.1f $total]] \t]
    }
  }
  close $channel

  set scene ${mode}_slow
  set paths [lrange [find_timing_paths -path_delay max -scene $scene -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack] 0 9]
  set channel [open [file join $out worst_[string tolower $mode].txt] w]
  set rank 0
  foreach path $paths {
    incr rank
    puts $channel [join [list path $rank [format %.1f [get_property $path slack]] [plain [get_full_name [get_property $path startpoint]]] \
      [plain [get_full_name [get_property $path endpoint]]] [format %.1f [get_property $path required]] {*}[lindex [summary_of $path] 6]] \t]
    foreach stage [path_stages $path] {
      lassign $stage kind name cell delay fanout distance
      puts $channel [join [list stage $rank $kind $name $cell [format %.1f $delay] $fanout [format %.1f $distance]] \t]
    }
  }
  close $channel
  report_checks -path_delay max -scene ${mode}_slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew input_pins} -digits 1 > [file join $out checks_[string tolower $mode].txt]
}

# lockstep read enable
# The enable reaches each SRAM's ren_in through a buffer tree and the lane's read strobe. Each SRAM's
# worst path from the enable register gives the nets and the distance between the pins of each stage,
# and the nets are measured on their global routes, one gcell added per wire, or on their wires.
set enable [lindex [starts_of {u_deskew_ctrl.read_enable$*}] 0]
set enable_pins [lmap cell [starts_of {g_lane[*].u_fifo.u_sram.u_macro}] {get_pins -of_objects $cell -filter "lib_pin_name == ren_in"}]
set enable_nets {}
set enable_paths {}
foreach mode $modes {
  set_mode $mode
  foreach pin $enable_pins {
    set path [lindex [find_timing_paths -path_delay max -scene ${mode}_slow -from $enable -to $pin] 0]
    if {$path eq ""} {
      lappend missing "$mode enable: no path to [plain [get_full_name $pin]]"
      continue
    }
    set nets {}
    set distance 0.0
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "output"} {
        lappend nets [get_full_name [get_nets -of_objects $point_pin]]
      }
    }
    foreach stage [path_stages $path] {
      set distance [expr {$distance + [lindex $stage 5]}]
    }
    lappend enable_paths [list $mode [plain [get_full_name $pin]] [get_property $path slack] $distance $nets]
    lappend enable_nets {*}$nets
  }
}
set enable_nets [lsort -unique $enable_nets]
set lengths_file [file join $out enable_lengths.txt]
report_wire_length -net [get_nets $enable_nets] [expr {$extracted ? "-detailed_route" : "-global_route"}] -file $lengths_file
set lengths {}
set channel [open $lengths_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^[a-z]+:\s+(\S+)\s+([0-9.]+)\s} $line found net length]} {
    dict set lengths [plain $net] $length
  }
}
close $channel
set total 0.0
foreach net $enable_nets {
  if {![dict exists $lengths [plain $net]]} {
    lappend missing "enable: no length for $net"
    continue
  }
  set total [expr {$total + [dict get $lengths [plain $net]]}]
}
set channel [open [file join $out enable.txt] w]
puts $channel [join [list tree [plain [get_full_name $enable]] [llength $enable_nets] [format %.1f $total]] \t]
foreach path $enable_paths {
  lassign $path mode pin slack distance nets
  set length 0.0
  foreach net $nets {
    if {[dict exists $lengths [plain $net]]} {
      set length [expr {$length + [dict get $lengths [plain $net]]}]
    }
  }
  puts $channel [join [list sram $mode $pin [format %.1f $slack] [llength $nets] [format %.1f $distance] [format %.1f $length]] \t]
}
close $channel
puts "enable: [llength $enable_nets] nets to the 16 ren_in pins, [format %.1f $total] um of [expr {$extracted ? "wire" : "global route"}]"

if {[llength $missing]} {
  foreach line $missing {
    puts "speed report: $line"
  }
  error "speed report: [llength $missing] classes match nothing"
}
puts "speed report: done"
