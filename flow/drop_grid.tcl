set out $env(DROP_OUT)
file mkdir $out

# layout and libraries
foreach lef $env(DROP_LEFS) {
  read_lef $lef
}
foreach lib $env(DROP_LIBS) {
  read_liberty $lib
}
read_def $env(DROP_DEF)

# grid variant
# A scratch grid replaces the routed one in this session only. Signal wires are taken off first,
# so that the grid generator sees the same free space as at the floorplan. It is built before
# the constraints, parasitics and activity are read, because the grid generator clears the
# activity read before it.
if {[info exists env(DROP_PDN)] && $env(DROP_PDN) ne ""} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $env(DROP_PDN)
  pdngen
}

# constraints and parasitics
read_sdc $env(DROP_SDC)
read_spef $env(DROP_SPEF)

# resistances
# The platform's rules give none for M8 and M9, and the analysis stops on any layer without one
# even where the grid does not reach it, so both get the small value that sign-off assumes.
source $env(DROP_RC)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# workload activity
read_saif -scope $env(DROP_SAIF_SCOPE) $env(DROP_SAIF)
report_activity_annotation > $out/annotation.txt
report_power > $out/power.txt

# macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# static drop
# Each case is a label, a macro power rule and a source type. The rule view adds the figure to
# the power that the macro's Liberty gives on the workload, as the power check counts it, and
# fixed puts the figure in its place.
set scene [sta::cmd_scene]
set supply [expr {$env(DROP_VOLTS)}]
set summary [open $out/drop.tsv w]
puts $summary "case\tnet\tmacro_mw\tworst_mv\tworst_pct\tx_um\ty_um\tinstance\twhere"
set macro_file [open $out/macros.tsv w]
puts $macro_file "instance\tx_um\ty_um\tview_mw"
foreach inst $macros {
  set box [$inst getBBox]
  set view_mw [expr {[lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3] * 1e3}]
  dict set view_power [$inst getName] $view_mw
  puts $macro_file [format "%s\t%.3f\t%.3f\t%.3f" [$inst getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $view_mw]
}
close $macro_file

foreach {label rule figure sources} $env(DROP_CASES) {
  file mkdir $out/$label
  set total_mw 0.0
  foreach inst $macros {
    set name [$inst getName]
    set counted_mw [expr {$rule eq "view" ? [dict get $view_power $name] + $figure : $figure}]
    set total_mw [expr {$total_mw + $counted_mw}]
    set_pdnsim_inst_power -inst $name -power [expr {$counted_mw * 1e-3}]
  }
  set macro_mw [expr {$total_mw / [llength $macros]}]

  foreach {net volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -source_type $sources \
      -voltage_file $out/$label/$net.voltage.csv -error_file $out/$label/$net.error.txt

    # worst pin from the voltage file
    set worst_mv -1.0
    set file [open $out/$label/$net.voltage.csv r]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line ,] name terminal layer x y voltage
      set drop_mv [expr {abs($volts - $voltage) * 1e3}]
      if {$drop_mv > $worst_mv} {
        set worst [list $name $x $y]
        set worst_mv $drop_mv
      }
    }
    close $file
    lassign $worst name x y

    # macro under the worst pin, or the nearest one
    set nearest 1e12
    foreach inst $macros {
      set box [$inst getBBox]
      set dx [expr {max([$box xMin] / 1000.0 - $x, 0.0, $x - [$box xMax] / 1000.0)}]
      set dy [expr {max([$box yMin] / 1000.0 - $y, 0.0, $y - [$box yMax] / 1000.0)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set where [expr {$distance == 0.0 ? "over [$inst getName]" : [format "%.1f um from %s" $distance [$inst getName]]}]
      }
    }
    set worst_pct [expr {$worst_mv / $supply / 10.0}]
    puts $summary [format "%s\t%s\t%.3f\t%.2f\t%.3f\t%.3f\t%.3f\t%s\t%s" \
      $label $net $macro_mw $worst_mv $worst_pct $x $y $name $where]
    puts [format "drop %s %s: %.2f mV (%.3f%%) at (%.3f, %.3f), %s" $label $net $worst_mv $worst_pct $x $y $where]
  }
}
close $summary
