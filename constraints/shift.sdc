# Lomnica-CLU, scan shift mode

# core clock, shift at 20 MHz
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, shift at 20 MHz
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Shift mode bypasses the reset synchronisers and selects the scan input of every flop, and the clock gates
# are held open through their test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while it shifts, so no chain is cleared in mid-pattern.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ports, electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# The SRAM pins' own 0.04 ns limit is out of the run-time Liberty; this limit holds them and every net.
set_max_transition 0.75 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# scan chains
# Chains 0 to 7 shift on clk and chain 8 on pclk. The tester gets a fifth of the shift period at each end.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 10.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# functional ports
# They keep their functional budgets, which the shift period meets with room. The tester drives them
# steady and ignores them while it shifts, so only the SRAM pins and the outputs see these paths.
set hit_inputs [get_ports {hit*_valid hit*_data*}]
set_input_delay {*}$core_clock -max 5.0 $hit_inputs
set_input_delay {*}$core_clock -min 0.0 $hit_inputs
set_output_delay {*}$core_clock -max 5.0 [get_ports hit*_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports hit*_ready]
set_output_delay {*}$core_clock -max 5.6 [get_ports {cluster_valid cluster_data*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {cluster_valid cluster_data*}]
set_input_delay {*}$core_clock -max 5.6 [get_ports cluster_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports cluster_ready]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 18.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 20.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# clk and pclk crossings
# No chain crosses between the clocks, and the functional crossings keep the bound of functional mode.
# Hold across the crossing is meaningless, as the two shift clocks come from separate tester channels.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
