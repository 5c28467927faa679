set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
set units [expr {[lindex $argv 1] eq "units"}]
file mkdir $out
set_thread_count 4

# slow corner libraries
# RVT comes first, so flops and clock cells are RVT and the time unit is ps. LVT and SLVT add faster logic.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        if {$group eq "SEQ" && $vt ne "RVT"} continue
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*] { read_liberty $file }
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# cells
# flops are limited to those with a scan twin (DFFHQNx1 to x3 become SDFHx1 to x3 at layout), and the
# asynchronous flop, which only the synchronizers use. Scan flops come in after the floorplan.
set_dont_use {DFFHQx4_* DFFL* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# each tied output has its own tie cell, since the scan stitch reconnects scan_out and a shared tie net
# would carry the chain onto the clock gates' test enables
set_tie_cells -per_port

# registers as written
# the register check pairs flops by name, so none may be joined, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# design
# a release built as an ECO synthesizes its base release from a copy with the patches taken out
set rtl_dir $root/rtl
if {[info exists ::env(SYNTH_RTL_DIR)]} {
    set rtl_dir [file normalize $::env(SYNTH_RTL_DIR)]
}
read_rtl -top furling_lwc [glob $rtl_dir/*.v]

# a counting run keeps the top-level units apart
if {$units} {
    set_keep_hierarchy {clock_reset lane_front deskew_fifo deskew_ctrl lane_xbar bus_out link_ctrl pipe_ctrl reg_ring pclk_snapshot}
}
link_design

# clock cells stay as instantiated
if {!$units} {
    set_dont_touch [get_cells {u_clock_reset.*u_icg u_clock_reset.u_rate_mux.u_gate* u_clock_reset.u_rate_mux.u_merge u_clock_reset.*test_mux.u_*}]
}

# a trial at another period reads its own copy of the FULL constraints
set sdc $root/constraints/furling_lwc_full.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc [file normalize $::env(SYNTH_SDC)]
}
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $out/furling_lwc.v
