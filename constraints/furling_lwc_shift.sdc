# scan clock
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 20.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# shift
# test_mode puts scan_clk on every root through the test muxes, and scan_en opens every lane gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# functional clocks stopped
# the tester holds core_pll, pclk and ring_clk low in shift, and the divider stops with core_pll. they
# reach only the divider, the rate mux, the sts_core_edge flop and the test muxes, which are off the
# chains and timed in FULL and HALF.
set_case_analysis 0 [get_ports core_pll]
set_case_analysis 0 [get_ports pclk]
set_case_analysis 0 [get_ports ring_clk]
set divided [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_reset.u_rate_mux.u_gate1/CLK]] -filter "direction == output"]
set_case_analysis 0 $divided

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

# ports on scan_clk
# the tester steps every data port with scan_clk in shift, and a fifth of its period is given to each side.
set scan [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {pipe_* bus_* sts_* ring_in* scan_in*}]
set data_outputs [get_ports -filter "direction == output" {pipe_* bus_* sts_* ring_out* scan_out*}]
set_input_delay {*}$scan -max 2000.0 $data_inputs
set_input_delay {*}$scan -min 0.0 $data_inputs
set_output_delay {*}$scan -max 2000.0 $data_outputs
set_output_delay {*}$scan -min 0.0 $data_outputs

# resets
# each reset is asserted asynchronously and released through a synchronizer, here on scan_clk, so hold is
# not checked. the bounds are those of FULL, so the layout has one target for each reset.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 666.0
set_max_delay -ignore_clock_latency -from [get_ports pclk_rst_n] 1000.0
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 4000.0
set_false_path -hold -from [get_ports {core_rst_n pclk_rst_n ring_rst_n}]
