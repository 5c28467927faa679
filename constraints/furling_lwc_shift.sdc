# scan clock
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 20.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# shift
# test_mode puts scan_clk on every root through the test muxes, and scan_en opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# resets released
# the resets do not change during shift. their assertion and release are timed in FULL and HALF, where
# the ports stay free.
set_case_analysis 1 [get_ports {core_rst_n pclk_rst_n ring_rst_n}]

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

# functional data into the scan flops
# the scan flop's next state is IQN = !D & !SE | !D & !SI | SE & !SI, which is !SI with scan_en high, so
# its D input is never captured in shift. the flop's Liberty keeps an unconditional setup and hold check
# on D beside the ones that depend on SE, and those are disabled. the scan shift simulation changes every
# scan flop's D input in every shift cycle and requires every chain to shift intact.
set_disable_timing -from CLK -to D [get_lib_cells -of_objects [get_cells -filter "ref_name =~ SDFH*"]]

# first stages of the synchronizers
# they sample another functional domain and stay off the chains, so what they take in shift is never
# read, and hold to their D pins is not checked. the scan shift simulation (make scan_sim) holds every
# first stage unknown, and in other runs random in every cycle, while it flushes the chains, and requires
# every scan_out bit to stay known and equal to the shifted pattern.
set sync_first [get_cells -filter "ref_name =~ DFFASRHQN*" {*_sync.stage1*}]
set_false_path -hold -to [get_pins -of_objects $sync_first -filter "direction == input && name == D"]
