set views $::env(FLOW_VIEWS)
set side $::env(FLOW_COMPARE_SIDE)
set mode $::env(FLOW_COMPARE_MODE)
set corner $::env(CORNERS)
set out $::env(FLOW_COMPARE_OUT)
if {[llength $corner] != 1} { error "views compare: one corner a session, not '$corner'" }
if {$side ni {flat model}} { error "views compare: side '$side' is neither flat nor model" }
if {$mode ni {full half}} { error "views compare: no top constraints for mode '$mode'" }

# platform
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty $file }

# port declarations of the layout netlist
set header {}
set stream [open [file join $views furling_lwc.v]]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(wire|assign)\M} $line]} break
  lappend header $line
}
close $stream
set header [join $header "\n"]
set declared [regexp -all -inline -line {^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $header]
if {![llength $declared]} { error "views compare: no port declarations in furling_lwc.v" }

# design
# The model stands in a wrapper with the layout netlist's ports, so that the same
# constraints find the same ports on both sides.
if {$side eq "flat"} {
  read_verilog [file join $views furling_lwc.v]
  link_design furling_lwc
  read_spef [file join $views furling_lwc_$corner.spef]
} else {
  set model $::env(FLOW_COMPARE_LIBERTY)
  if {$::env(FLOW_COMPARE_EXTRA) ne ""} { source $::env(FLOW_COMPARE_EXTRA) }
  if {![file exists $model]} { error "views compare: no model $model" }
  read_lef [file join $views furling_lwc.lef]
  read_liberty $model
  set wrapper [file rootname $out].v
  regsub {module\s+furling_lwc\M} $header {module furling_lwc_top} text
  set connections [lmap {match direction name} $declared { string cat "." $name "(" $name ")" }]
  set stream [open $wrapper w]
  puts $stream $text
  puts $stream " furling_lwc u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design furling_lwc_top
  set model_cell [get_lib_cells -quiet */furling_lwc]
  if {[llength $model_cell] != 1} { error "views compare: $model holds no single furling_lwc" }
}
puts "views compare: $side $mode $corner, [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# periods and bounds of the mode's constraints
# Both sides take them from the same SDC, so the grade that the SDC times is the one compared.
set mode_sdc $::env(FLOW_COMPARE_SDC)
set stream [open $mode_sdc]
set sdc_text [read $stream]
close $stream

proc sdc_value {label args} {
  global sdc_text mode_sdc
  set values {}
  foreach literal $args {
    regsub -all {[][\\$*.+?(){}^|]} $literal {\\&} pattern
    foreach {match value} [regexp -all -inline -line "^\\s*$pattern\\s+(\[0-9\]+(?:\\.\[0-9\]+)?)" $sdc_text] {
      lappend values $value
    }
  }
  set values [lsort -unique -real $values]
  if {[llength $values] != 1} {
    error "views compare: [file tail $mode_sdc] gives $label [expr {[llength $values] ? "as [join $values {, }]" : "nowhere"}]"
  }
  return [lindex $values 0]
}

set periods [dict create]
foreach clock {core_pll pclk ring_clk} {
  dict set periods $clock [sdc_value "the $clock period" "create_clock -name $clock -period"]
}
set bounds [dict create]
foreach ports {scan_in* core_rst_n pclk_rst_n ring_rst_n} {
  dict set bounds $ports [sdc_value "the bound from $ports" "set_max_delay -ignore_clock_latency -from \[get_ports $ports\]"]
}
set scan_out_bound [sdc_value "the bound to scan_out" {set_max_delay -ignore_clock_latency -to [get_ports scan_out*]}]

# crossings name core_pll alone in FULL and both core clocks in HALF
set clock_forms {core {{[get_clocks core_pll]} {$core_clocks}} pclk {{[get_clocks pclk]}} ring_clk {{[get_clocks ring_clk]}}}
set crossings {}
foreach {from to} {core pclk pclk core core ring_clk ring_clk core pclk ring_clk ring_clk pclk} {
  set forms {}
  foreach from_form [dict get $clock_forms $from] {
    foreach to_form [dict get $clock_forms $to] {
      lappend forms "set_max_delay -ignore_clock_latency -from $from_form -to $to_form"
    }
  }
  lappend crossings $from $to [sdc_value "the crossing from $from to $to" {*}$forms]
}
puts "views compare: periods (ps) $periods, bounds (ps) $bounds scan_out* $scan_out_bound, crossings (ps) $crossings"

# clocks as the top gives them
# Every warning from here on fails the run, since most name an object that matches nothing
# and whose constraint is then dropped on one side only.
sta::redirect_string_begin
set ::clock_tree_built 1
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# block constraints inside the layout
# Only the lines that name the block's own pins and cells are kept: case analysis, the
# divided clock and the derates. Clocks, budgets, drivers, loads and exceptions on ports
# and clocks come from the top below, the same on both sides.
if {$side eq "flat"} {
  set kept {}
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_driving_cell|set_load|set_input_delay|set_output_delay|set_max_delay|set_false_path|set_multicycle_path)\M} $line]} continue
    if {[regexp {at_mean_arrival|get_clocks} $line]} continue
    lappend kept $line
  }
  eval [join $kept "\n"]
}
set_propagated_clock [all_clocks]

# on-chip variation
# The model's clock-to-output arcs are written without the block's derates, and its setup
# and hold checks with them, so the top's derates go on its delays and none on its checks.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set core_clocks [get_clocks -quiet {core_pll core_div2}]
set_clock_uncertainty -setup 20.0 [concat $core_clocks [get_clocks ring_clk]]
set_clock_uncertainty -setup 30.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# clock arrival at the top's registers
# The top balances its registers to the block's mean arrival of each clock, which only
# the flat side can measure, so the model side takes the flat side's figures.
set arrival_file $::env(FLOW_COMPARE_ARRIVAL)
if {$side eq "flat"} {
  source /opt/signoff/sdc.tcl
  set core_clock [expr {$mode eq "half" ? "core_div2" : "core_pll"}]
  set arrival [dict create]
  foreach {name clock} [list core $core_clock edge core_pll pipe pclk ring ring_clk] {
    dict set arrival $name [mean_clock_arrival $clock]
  }
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins] {
    foreach property {arrival_min_rise arrival_max_rise} list {early late} {
      set time [get_property $pin $property]
      if {[string is double -strict $time] && abs($time) < 1e20} { lappend $list $time }
    }
  }
  if {![llength $early] || ![llength $late]} { error "views compare: no clock arrival at any register" }
  dict set arrival insertion_min [tcl::mathfunc::min {*}$early]
  dict set arrival insertion_max [tcl::mathfunc::max {*}$late]
  set stream [open $arrival_file w]
  puts $stream $arrival
  close $stream
} else {
  if {![file exists $arrival_file]} { error "views compare: no clock arrivals from the flat side ($arrival_file)" }
  set stream [open $arrival_file]
  set arrival [string trim [read $stream]]
  close $stream
}
puts "views compare: mean arrival (ps) $arrival"

# port budgets against that arrival
# Every core port is related to core_pll, since core_div2 is inside the block. In HALF
# its budget counts from the core_div2 mean, except for sts_core_edge.
proc budget {clock arrival max inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$max + $arrival}] $inputs
    set_input_delay -clock $clock -min [expr {$arrival}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$max - $arrival}] $outputs
    set_output_delay -clock $clock -min [expr {-$arrival}] $outputs
  }
}
budget pclk [dict get $arrival pipe] 400.0 \
  [get_ports {pipe_rx_data* pipe_rx_valid* pipe_rx_status* pipe_rx_elec_idle*}] \
  [get_ports {pipe_power_down* pipe_rx_standby* pipe_rate}]
budget core_pll [dict get $arrival core] 300.0 \
  [get_ports {bus_ready sts_txq_depth*}] \
  [get_ports {bus_data* bus_valid sts_link_up sts_width* sts_rate sts_lp_req sts_quiesce_req sts_retrain}]
budget core_pll [dict get $arrival [expr {$mode eq "half" ? "edge" : "core"}]] 300.0 {} [get_ports sts_core_edge]
budget ring_clk [dict get $arrival ring] 1600.0 [get_ports ring_in*] [get_ports ring_out*]

# port bounds that ignore clock latency
# The model folds each clock's insertion into its checks and arcs, where
# -ignore_clock_latency cannot take it out. On the model the bound of a path that ends at
# an input's check is cut by the largest insertion, and that of an output raised by the
# smallest, which keeps it on the safe side. The reset's arc to bus_valid keeps its bound.
set outward [expr {$side eq "model" ? [dict get $arrival insertion_min] : 0.0}]
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] [expr {$scan_out_bound + $outward}]
dict for {ports bound} $bounds {
  set_max_delay -ignore_clock_latency -from [get_ports $ports] $bound
  if {$side eq "model"} {
    set_max_delay -ignore_clock_latency -from [get_ports $ports] -to [get_pins u_block/$ports] \
      [expr {$bound - [dict get $arrival insertion_max]}]
  }
}
set_false_path -hold -from [get_ports {core_rst_n pclk_rst_n ring_rst_n}]

# crossings
set clock_sets [dict create core $core_clocks pclk [get_clocks pclk] ring_clk [get_clocks ring_clk]]
foreach {from to bound} $crossings {
  set_max_delay -ignore_clock_latency -from [dict get $clock_sets $from] -to [dict get $clock_sets $to] $bound
}
set_false_path -hold -from $core_clocks -to [get_clocks {pclk ring_clk}]
set_false_path -hold -from [get_clocks {pclk ring_clk}] -to $core_clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pclk]

report_checks -path_delay min_max -group_path_count 1 -format end
set text [sta::redirect_string_end]
puts $text
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
# the core clocks share no common period with pclk or ring_clk, and the crossings' own bounds stand instead
set warnings [lsearch -all -inline -not $warnings {*STA-1010*}]
if {[llength $warnings]} { error "views compare: [llength $warnings] warnings while constraining, first: [lindex $warnings 0]" }

# worst slack through each port
# An unconstrained side is written as a dash.
set rows {}
foreach port [get_ports *] {
  set row [list [get_full_name $port]]
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.2f $slack] : "-"}]
  }
  lappend rows $row
}
set stream [open $out w]
foreach row [lsort -index 0 $rows] { puts $stream [join $row " "] }
close $stream
puts "views compare: [llength $rows] ports written to $out"
