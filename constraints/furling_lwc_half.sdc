# clocks (release 1.7, the 1.6 GHz grade: core_pll at 625 ps)
create_clock -name core_pll -period 625.0 [get_ports core_pll]
create_clock -name pclk -period 2000.0 [get_ports pclk]
create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]

# the divider's own output pin would stop the tree builder, so core_div2 starts at the cell after the
# divider flop, which drives the HALF side of the rate mux and the flops of that side.
set divided [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_reset.u_rate_mux.u_gate1/CLK]] -filter "direction == output"]
create_generated_clock -name core_div2 -source [get_ports core_pll] -divide_by 2 $divided

set_clock_uncertainty -setup 20.0 [get_clocks {core_pll core_div2 ring_clk}]
set_clock_uncertainty -setup 30.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# test logic off
# in functional modes the test muxes pass the functional clocks and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# rate mux on core_div2
# the rate select is high, so the FULL side of the rate mux keeps its enable flop cleared and its gate shut,
# and core_pll reaches only the divider, the rate mux and the sts_core_edge flop.
set full_enable [get_pins -of_objects [get_cells -filter "ref_name =~ *DF*" u_clock_reset.u_rate_mux.enable0*] -filter "direction == output"]
set_case_analysis [expr {[get_name $full_enable] eq "QN"}] $full_enable

# on-chip variation
# cells and nets are derated 5% both ways. the SRAM has a typical view only, so its delays and checks take 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# PIPE receive and control on pclk
set phy [at_mean_arrival pclk]
set pipe_inputs [get_ports {pipe_rx_data* pipe_rx_valid* pipe_rx_status* pipe_rx_elec_idle*}]
set pipe_outputs [get_ports {pipe_power_down* pipe_rx_standby* pipe_rate}]
set_input_delay {*}$phy -max 400.0 $pipe_inputs
set_input_delay {*}$phy -min 0.0 $pipe_inputs
set_output_delay {*}$phy -max 400.0 $pipe_outputs
set_output_delay {*}$phy -min 0.0 $pipe_outputs

# core bus and status on core_div2
set core [at_mean_arrival core_div2]
set bus_inputs [get_ports {bus_ready sts_txq_depth*}]
set bus_outputs [get_ports {bus_data* bus_valid sts_link_up sts_width* sts_rate sts_lp_req sts_quiesce_req sts_retrain}]
set_input_delay {*}$core -max 300.0 $bus_inputs
set_input_delay {*}$core -min 0.0 $bus_inputs
set_output_delay {*}$core -max 300.0 $bus_outputs
set_output_delay {*}$core -min 0.0 $bus_outputs

# core clock edge marker on core_pll
set pll [at_mean_arrival core_pll]
set_output_delay {*}$pll -max 300.0 [get_ports sts_core_edge]
set_output_delay {*}$pll -min 0.0 [get_ports sts_core_edge]

# configuration ring on ring_clk
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 1600.0 [get_ports ring_in*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring -max 1600.0 [get_ports ring_out*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out*]

# scan ports
# the chains are stitched at layout, so until then scan_in drives nothing and scan_out is tied low.
# once stitched, scan_in is held and scan_out is not read in functional modes. both are bounded like
# asynchronous ports by the shift budget (a fifth of the scan_clk period), and timed on scan_clk in SHIFT.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {[llength $scan_loads]} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 2000.0
    set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 2000.0
}

# resets
# each reset is asserted asynchronously and released through a synchronizer on its own clock, so hold is
# not checked. the assertion is bounded by one period of the fastest clock that the reset reaches, so
# every synchronizer, and the rate mux for core_rst_n, sees it within a cycle. pclk_rst_n reaches the
# core_pll synchronizer that takes the pclk reset to the core, so it gets the core_pll period as well.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 625.0
set_max_delay -ignore_clock_latency -from [get_ports pclk_rst_n] 625.0
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 4000.0
set_false_path -hold -from [get_ports {core_rst_n pclk_rst_n ring_rst_n}]

# assertion through the reset synchronizers
# the timer follows no path through a clear or preset arc unless this is set. without it the synchronized
# assertion has no bound at all, ring_out_valid and the pclk reset notice to the core included.
set ::sta_preset_clear_arcs_enabled 1

# behind a reset synchronizer each register takes the assertion within one period of its own clock, so the
# pclk registers behind the pclk_rst_n and core_rst_n synchronizers on pclk get the pclk period.
set reset_syncs [get_cells u_clock_reset.u_*_rst_sync.stage*]
set reset_sync_outputs [get_pins -of_objects $reset_syncs -filter "direction == output"]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n pclk_rst_n}] -through $reset_sync_outputs -to [get_clocks pclk] 2000.0

# data synchronizers
# their reset pins take a domain's synchronized reset beside the reset tree of the logic that they feed, so
# the assertion is timed into that tree. past their clear and preset arcs it is not timed, because it would
# be timed a second time through that logic, with the data synchronizer's own delay added. a reset
# synchronizer's output falls only through its own clear arc, never at a clock edge, so the paths that it
# launches through those arcs are false too: its first stage takes a constant 1 and its second the first,
# so a clock edge can only raise the output, and a rising reset pin passes no clear arc. the cells are named by instance alone, so that synthesis,
# which reads this before mapping, finds them too.
set data_syncs [get_cells -filter "full_name !~ *_rst_sync.*" *_sync.stage*]
set data_sync_outputs [get_pins -of_objects $data_syncs -filter "direction == output"]
set_false_path -from [get_ports {core_rst_n pclk_rst_n ring_rst_n}] -through $data_sync_outputs
set_false_path -from $reset_syncs -through $data_sync_outputs

# crossings between the core clocks, pclk and ring_clk
# the three have no fixed phase. only synchronizers, Gray pointers and words held stable under a
# synchronized flag cross, so hold is not checked across. setup is bounded by the shorter period of each
# pair (625 ps with the core clocks, as core_pll runs in both rates, and 2000 ps between pclk and ring_clk),
# so a Gray pointer bit or a qualified word lands within one cycle of either clock.
set core_clocks [get_clocks {core_pll core_div2}]
set_max_delay -ignore_clock_latency -from $core_clocks -to [get_clocks pclk] 625.0
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $core_clocks 625.0
set_max_delay -ignore_clock_latency -from $core_clocks -to [get_clocks ring_clk] 625.0
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to $core_clocks 625.0
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks ring_clk] 2000.0
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pclk] 2000.0
set_false_path -hold -from $core_clocks -to [get_clocks {pclk ring_clk}]
set_false_path -hold -from [get_clocks {pclk ring_clk}] -to $core_clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pclk]
