set block [ord::get_db_block]
set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]

# flops kept off the chains
# These are the registers of the synchronizer, divider and clock-mux wrappers and
# clock_reset's own, read from the RTL, wherever those wrappers are instantiated.
set keep_patterns {}
set wrapper_files [glob -nocomplain [file join $rtl_dir *.v]]
foreach module {cell_sync cell_reset_sync cell_clock_mux cell_clock_div2 clock_reset} {
  set file [file join $rtl_dir $module.v]
  if {![file exists $file]} {
    utl::error FLW 910 "scan swap: $file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set registers {}
  foreach {match name} [regexp -all -inline {\mreg\s+(?:\[[^\]]*\]\s*)?(\w+)} $text] {
    lappend registers $name
  }
  foreach source $wrapper_files {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set parameters {(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?}
    foreach {match instance} [regexp -all -inline "\\m$module\\s*$parameters\(\\w+\)\\s*\\(" $text] {
      foreach register $registers {
        lappend keep_patterns "(^|\[./\])${instance}\[./\]${register}(\\W|\$)"
      }
    }
  }
}
puts "scan swap: [llength $keep_patterns] register patterns kept off the chains"

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# swap each plain flop for its scan twin
# The scan input takes the flop's own data net until the chains are stitched, so the
# netlist stays correct and the placer sees no extra net.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $keep_patterns {
    if {[regexp $pattern $name]} {
      set keep 1
      break
    }
  }
  if {$keep} {
    lappend kept $name
    continue
  }
  set twin [[ord::get_db] findMaster SDFH$drive$suffix]
  if {$twin == "NULL"} {
    utl::error FLW 911 "scan swap: no SDFH$drive$suffix for $name"
  }
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach term {D CLK QN} {
    [$scan_flop findITerm $term] connect [dict get $nets $term]
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}

puts "scan swap: $swapped flops swapped for scan flops, [llength $kept] kept off the chains"
foreach name [lsort $kept] {
  puts "scan swap: kept $name"
}
