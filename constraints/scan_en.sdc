# Lomnica-CLU, scan enable switching between shift and capture

# The core clock's period is a variable, so that one SDC serves both speed grades: 12.5 ns (80 MHz) unless
# CLK_PERIOD gives another, as the 100 MHz grade does with 10.0.
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 12.5
}

# core clock, capture at 80 or 100 MHz
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, capture at 25 MHz
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# scan_en is left free, so that its setup and hold at the scan muxes and the clock gates' test enable reach the
# timing model. It only switches inside a test, where test_mode is 1 and the reset synchronisers are bypassed,
# and the tester holds both resets released across the switch as it does while it shifts.
set_case_analysis 1 [get_ports test_mode]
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

# scan enable
# Chains 0 to 7 and every clock gate are on clk and chain 8 on pclk, so scan_en has a budget against each
# clock. Against clk it keeps the budget that the layout closed it to, and against pclk it takes the APB inputs'.
set_input_delay {*}$core_clock -max 5.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max 18.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports scan_en]
# Each budget holds only for its own clock's flops. Without these, the crossing bounds below would time the
# pclk budget into the clk flops, and 18 ns does not fit in their 12.5.
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]

# scan chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 5.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 18.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# functional ports, with their functional budgets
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

# clk and pclk crossings, as in functional mode
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
