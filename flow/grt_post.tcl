source [file join [file dirname [info script]] layout_figures.tcl]
source [file join [file dirname [info script]] report_timing_stage.tcl]

# repair on global routes
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_design.rpt]

# Hold is mended here only where an end misses outright. The routed repair in the eco
# stage brings every end to the margin on extracted wires, so padding here to the margin
# on estimates would only add buffers that the routes do not need.
estimate_parasitics -global_routing
repair_timing -setup_margin $::env(FLOW_REPAIR_SETUP_MARGIN) -hold_margin 0 -repair_tns 100 -verbose \
  {*}[expr {[info exists ::env(FLOW_HOLD_REPAIR_ARGS)] ? $::env(FLOW_HOLD_REPAIR_ARGS) : ""}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_timing.rpt]

# port nets hold their port buffer alone
if {$::env(FLOW_HOLD_PORT_NETS)} {
  set port_nets 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[odb::dbIntProperty_find [$iterm getInst] port_buffer] != "NULL"} {
        set buffered 1
      }
    }
    if {!$buffered} {
      continue
    }
    set cells [llength [$net getITerms]]
    if {$cells != 1 || ![$net isDoNotTouch]} {
      utl::error FLW 952 "grt: port [$bterm getName] has $cells cells on its net, want its port buffer alone on a dont_touch net"
    }
    incr port_nets
  }
  if {!$port_nets} {
    utl::error FLW 952 "grt: no port net with a port buffer"
  }
  puts "grt: $port_nets port nets hold their port buffer alone"
}

estimate_parasitics -global_routing
write_guides [file join $::env(RESULTS_DIR) route.guide]

# congestion by band and across the centre line
report_bands grt
report_centre_line grt
report_congestion grt $::global_route_congestion_report

# timing on global routes
# A design read back from its guides rebuilds routes that differ from the router's own in
# some thousands of places, and the estimate's crowding term then reads 1 to 10 ps less setup.
# From release 1.7 the stage times a copy of its database in a fresh session, so that its
# report is what the next stage and every later report read.
if {[info exists ::env(FLOW_SPREAD_FIX)] && $::env(FLOW_SPREAD_FIX)} {
  set ::env(FLOW_GRT_COPY) [file join $::env(RESULTS_DIR) 5_1_grt_copy]
  write_db $::env(FLOW_GRT_COPY).odb
  write_sdc -no_timestamp $::env(FLOW_GRT_COPY).sdc
  set failed [catch {exec {*}$::env(OPENROAD_CMD) [file join [file dirname [info script]] spread_grt_timing.tcl] \
    >@ stdout 2>@ stderr} message]
  file delete $::env(FLOW_GRT_COPY).odb $::env(FLOW_GRT_COPY).sdc
  if {$failed} {
    utl::error FLW 953 "grt: timing of the saved design stopped: $message"
  }
  return
}
report_stage_timing grt [file join $::env(REPORTS_DIR) 5_grt_timing.txt]

# detailed routing only near closure
# The estimate on global routes reads setup 70 to 120 ps worse than the extraction
# after detailed routing, so the run stops here only when setup misses by over 100 ps
# or hold by over 20 ps.
set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scene fast] 0] slack]
if {$setup < -100 || $hold < -20} {
  utl::error FLW 950 "global route: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, too far from closure to route in detail"
}
