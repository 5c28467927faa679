set out_dir $::env(POWER_OUT)
set macro_mw $::env(POWER_MACRO_MW)
set tree_fj $::env(POWER_TREE_FJ)
file mkdir $out_dir

# libraries and design
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
set database $::env(POWER_DATABASE)
read_db $database
set block [ord::get_db_block]

# parasitics
# A routed stage without its own SPEF is extracted here. The extractor does not hand its result
# to the timer, so it is written out and read back.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $out_dir extracted.spef]
  write_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
if {$spef ne ""} {
  read_spef $spef
}

# port drivers and loads, as in the constraints
# No clock is defined, so every activity comes from the dump or from propagation.
set inputs [get_ports -quiet * -filter "direction == input"]
set outputs [get_ports -quiet * -filter "direction == output"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4.0 $outputs

# workload activity
# The dump names nets, whose activity reaches their pins only with -nets.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# instance classes
proc plain {name} {
  string map {\\ {}} $name
}

proc unit_of_name {name} {
  set name [plain $name]
  if {![string match *.* $name]} {
    return ""
  }
  set parts [split $name .]
  set unit [regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]}]
  if {[string match g_lane* $unit] && [llength $parts] > 2} {
    append unit . [lindex $parts 1]
  }
  return $unit
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# a cell that the tools added takes the unit of the first named cell that it drives
proc unit_of {inst} {
  global unit_memo
  set name [$inst getName]
  if {[info exists unit_memo($name)]} {
    return $unit_memo($name)
  }
  set unit_memo($name) "(ports)"
  set unit [unit_of_name $name]
  if {$unit eq ""} {
    set net [output_net $inst]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set unit [unit_of [$iterm getInst]]
          if {$unit ne "(ports)"} {
            break
          }
        }
      }
    }
    if {$unit eq ""} {
      set unit "(ports)"
    }
  }
  set unit_memo($name) $unit
  return $unit
}

proc cell_class {inst} {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[string match ICG* $master]} { return clock_gate }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} { return flop }
  if {[string match clkbuf_* $name]} { return clock_buffer }
  if {[string match hold* $name]} { return hold_buffer }
  if {[string match rebuffer* $name]} { return repair_buffer }
  if {[string match load_slew* $name]} { return slew_buffer }
  if {[string match scan_en_buffer* $name]} { return scan_enable_tree }
  if {[regexp {^(input|output)[0-9]+$|_port[0-9]+$|_buffer$} $name]} { return port_buffer }
  return logic
}

proc pin_activity {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL"} {
    return {0 0}
  }
  lrange [get_property $pin activity] 0 1
}

# clock network
# Walk from the clock ports through every cell up to the clock pins of registers and SRAMs. Each
# cell keeps its root, its depth in tree buffers and the nearest clock gate above it.
set clock_cells {}
set sinks {}
set frontier {}
foreach port {core_pll pclk ring_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend frontier [list [$bterm getNet] $port 0 ""]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net root level gate
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set class [cell_class $inst]
      set pin [[$iterm getMTerm] getName]
      if {$class in {flop sram} || ($class eq "clock_gate" && $pin ne "CLK")} {
        if {$class ne "clock_gate"} {
          dict set sinks "$name/$pin" [list $root $gate $class]
          incr fanout
        }
        continue
      }
      incr fanout
      if {[dict exists $clock_cells $name]} {
        continue
      }
      set depth [expr {$level + ($class eq "clock_buffer")}]
      dict set clock_cells $name [list $root $depth $gate 0]
      set below [expr {$class eq "clock_gate" ? $name : $gate}]
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend next [list $out $root $depth $below [$inst getName]]
      }
    }
  }
  set frontier $next
}

# stage without a tree
# Each clock net is then one net from a port or gate to all its pins, with a slew far beyond what
# the tree will give. The clock pins take the built tree's mean slew in its place, and the tree,
# the gates and the rest of the clock network are counted from the transitions at those pins.
set has_tree 0
foreach name [dict keys $clock_cells] {
  if {[string match clkbuf_* [plain $name]]} {
    set has_tree 1
    break
  }
}
if {!$has_tree} {
  set clock_pins {}
  foreach sink [dict keys $sinks] {
    lappend clock_pins [sta::find_pin $sink]
  }
  dict for {name info} $clock_cells {
    if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
      lappend clock_pins [sta::find_pin $name/CLK]
    }
  }
  set_assigned_transition $::env(POWER_CLOCK_SLEW) $clock_pins
}

# fanout of each clock cell, counted in pins it drives
set leaf_fanout {}
dict for {name info} $clock_cells {
  set inst [$block findInst $name]
  set net [output_net $inst]
  set loads 0
  set to_sinks 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[dict exists $sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
          incr to_sinks
        }
      }
    }
  }
  dict set leaf_fanout $name [list $loads $to_sinks]
}

# power of every instance
set scene [sta::cmd_scene]
set sums {}
set counts {}
proc add {key values} {
  global sums counts
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0 0 0}
    dict set counts $key 0
  }
  dict set sums $key [lmap sum [dict get $sums $key] value $values {expr {$sum + $value}}]
  dict incr counts $key
}

proc flop_enable {inst} {
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend own [[$iterm getNet] getName]
    }
  }
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return 0
  }
  # the flop's own output within two cells before D means a held value
  set nets [list [$d getNet]]
  for {set step 0} {$step < 2} {incr step} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[cell_class $driver] in {flop sram clock_gate}} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            if {[[$input getNet] getName] in $own} {
              return 1
            }
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

set table [open [file join $out_dir instances.tsv] w]
puts $table "instance\tcell\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sram_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    continue
  }
  set class [cell_class $inst]
  if {$class eq "logic" && [dict exists $clock_cells $name]} {
    set class clock_logic
  }
  set unit [unit_of $inst]
  set values [sta::instance_power $sta_inst $scene]
  add "class $class" $values
  add "unit $unit" $values
  add "unit_class $unit $class" $values
  add total $values
  if {$class eq "sram"} {
    lappend sram_insts $name
  }
  if {$class eq "clock_buffer"} {
    lassign [dict get $clock_cells $name] root depth gate
    set where [expr {$gate eq "" ? "root" : "gated"}]
    add "tree $root $where level $depth" $values
    lassign [dict get $leaf_fanout $name] loads to_sinks
    if {$to_sinks > 0} {
      add "leaf $root $where" $values
      dict incr counts "leaf_sinks $root $where" $to_sinks
    }
  }
  if {$class eq "flop"} {
    set sink "$name/CLK"
    set gate ""
    set root none
    if {[dict exists $sinks $sink]} {
      lassign [dict get $sinks $sink] root gate
    }
    set kind [expr {[flop_enable $inst] ? "enable" : "plain"}]
    if {[string match *sync* [plain $name]] || [string match ASYNC* [[$inst getMaster] getName]]} {
      set kind sync
    }
    set clocking [expr {$gate eq "" ? "free" : "gated"}]
    add "flop $clocking $kind" $values
    add "flop_unit $unit $clocking $kind" $values
    if {$gate ne ""} {
      add "behind [plain $gate]" $values
    }
  }
  puts $table [join [list [plain $name] [[$inst getMaster] getName] $class $unit {*}$values] \t]
}
close $table

# workload seen at the clock gates and SRAMs
proc density_ghz {activity} {
  expr {[lindex $activity 0] / 1e9}
}
set gate_rows {}
foreach key [dict keys $counts "behind *"] {
  set gate [string range $key 7 end]
  set clk [density_ghz [pin_activity $gate CLK]]
  set gclk [density_ghz [pin_activity $gate GCLK]]
  lappend gate_rows [list $gate [dict get $counts $key] $clk $gclk [lindex [dict get $sums $key] 3]]
}
set sram_rows {}
foreach name $sram_insts {
  set rclk [pin_activity $name rclk]
  set wclk [pin_activity $name wclk]
  set ren [pin_activity $name ren_in]
  set wen [pin_activity $name wen_in]
  lappend sram_rows [list [plain $name] [density_ghz $rclk] [density_ghz $wclk] [lindex $ren 1] [lindex $wen 1]]
}

# sink transitions, for the tree of a stage that has none
set sink_ghz 0.0
dict for {sink info} $sinks {
  lassign [split $sink /] inst_name pin_name
  set sink_ghz [expr {$sink_ghz + [density_ghz [pin_activity $inst_name $pin_name]]}]
}
set tree_added_mw [expr {$has_tree ? 0.0 : $sink_ghz * $tree_fj * 1e-3}]

# annotation
set origins {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [[$pin instance] liberty_cell] eq "NULL"} {
    continue
  }
  dict incr origins [lindex [get_property $pin activity] 2]
}
set pins [tcl::mathop::+ {*}[dict values $origins]]

# report
proc mw {watts} {
  format %.2f [expr {$watts * 1e3}]
}
set report [open [file join $out_dir report.txt] w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}
proc row {label key} {
  global sums counts
  if {![dict exists $sums $key]} {
    return
  }
  lassign [dict get $sums $key] internal switching leakage total
  line [format "  %-38s %7d %9s %9s %9s %9s" $label [dict get $counts $key] \
    [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}
proc heading {title} {
  line ""
  line $title
  line [format "  %-38s %7s %9s %9s %9s %9s" "" cells internal switching leakage total]
}

set srams [llength $sram_insts]
set macro_added [expr {$srams * $macro_mw / 1e3}]
lassign [dict get $sums total] internal switching leakage total
lassign [expr {[dict exists $sums "class sram"] ? [dict get $sums "class sram"] : {0 0 0 0}}] - - - sram_total
set network 0.0
if {!$has_tree} {
  foreach class {clock_gate clock_logic} {
    if {[dict exists $sums "class $class"]} {
      set network [expr {$network + [lindex [dict get $sums "class $class"] 3]}]
    }
  }
}
set estimate [expr {$total - $network + $macro_added + $tree_added_mw / 1e3}]
set cells_and_tree [expr {$total - $network - $sram_total + $tree_added_mw / 1e3}]
line "power estimate: [file tail $database], parasitics $parasitics, activity [file tail $::env(POWER_VCD)]"
line "pin activities: $pins pins, [join [lmap {origin count} $origins {format "%s %.1f%%" $origin [expr {100.0 * $count / $pins}]}] {, }]"
line "clock pins below the tree: [dict size $sinks], [format %.3f $sink_ghz] G transitions per second"
line "total: [mw $estimate] mW (SRAMs [mw [expr {$sram_total + $macro_added}]] mW with $macro_mw mW added to each of $srams, cells and clock tree [mw $cells_and_tree] mW)"
if {!$has_tree} {
  line "clock tree: none in this stage, so [format %.2f $tree_added_mw] mW is counted at $tree_fj fJ per clock pin transition in place of the gates' and clock logic's [mw $network] mW"
}

heading "by class"
foreach class {sram flop clock_buffer clock_gate clock_logic repair_buffer hold_buffer slew_buffer port_buffer scan_enable_tree logic} {
  row $class "class $class"
}
row all total

heading "by unit"
foreach key [lsort [dict keys $sums "unit *"]] {
  row [string range $key 5 end] $key
}

heading "flops by clocking and enable"
foreach key [lsort [dict keys $sums "flop *"]] {
  row [string range $key 5 end] $key
}

heading "flops by unit, clocking and enable"
foreach key [lsort [dict keys $sums "flop_unit *"]] {
  row [string range $key 10 end] $key
}

heading "clock tree buffers by clock, gating and level"
foreach key [lsort -dictionary [dict keys $sums "tree *"]] {
  row [string range $key 5 end] $key
}
heading "leaf buffers (sinks driven)"
foreach key [lsort [dict keys $sums "leaf *"]] {
  set where [string range $key 5 end]
  row "$where, [dict get $counts "leaf_sinks $where"] sinks" $key
}

line ""
line "clock gates: flops behind, CLK and GCLK transitions (G/s), enable share, power of the flops (mW)"
foreach item [lsort -index 0 -dictionary $gate_rows] {
  lassign $item gate flops clk gclk watts
  line [format "  %-52s %5d %7.3f %7.3f %6.3f %7.3f" $gate $flops $clk $gclk [expr {$clk > 0 ? $gclk / $clk : 0}] [mw $watts]]
}

line ""
line "SRAMs: rclk and wclk transitions (G/s), share of time with ren_in and wen_in high"
foreach item $sram_rows {
  line [format "  %-40s %7.3f %7.3f %6.3f %6.3f" {*}$item]
}
close $report

set table [open [file join $out_dir units.tsv] w]
puts $table "unit\tclass\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach key [lsort [dict keys $sums "unit_class *"]] {
  puts $table [join [list {*}[lrange $key 1 2] [dict get $counts $key] {*}[dict get $sums $key]] \t]
}
close $table
