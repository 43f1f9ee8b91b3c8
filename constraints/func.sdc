# Lomnica-CLU, functional mode

# The core clock's period is a variable, so that one SDC serves both speed grades: 12.5 ns (80 MHz) unless
# CLK_PERIOD gives another, as the 100 MHz grade does with 10.0.
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 12.5
}

# core clock, 80 or 100 MHz
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, 25 MHz
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Functional mode holds the reset bypass and the scan muxes off.
set_case_analysis 0 [get_ports test_mode]
# The layout flow (SDC_TEST_FREE) leaves scan_en free, so that repair also sees the shift paths and buffers
# the scan enable, while the sign-off holds it at 0 here.
if {![info exists ::env(SDC_TEST_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ports, electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# Every net is held to 0.75 ns. This also bounds the SRAM address and mask pins, whose own 0.04 ns limit
# is taken out of the run-time copy of their Liberty, since no cell of the kit meets it.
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

# hit links
set hit_inputs [get_ports {hit*_valid hit*_data*}]
set_input_delay {*}$core_clock -max 5.0 $hit_inputs
set_input_delay {*}$core_clock -min 0.0 $hit_inputs
set_output_delay {*}$core_clock -max 5.0 [get_ports hit*_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports hit*_ready]

# cluster output
set_output_delay {*}$core_clock -max 5.6 [get_ports {cluster_valid cluster_data*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {cluster_valid cluster_data*}]
set_input_delay {*}$core_clock -max 5.6 [get_ports cluster_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports cluster_ready]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 18.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 20.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan ports
# Chains 0 to 7 are on clk and chain 8 on pclk. In this mode they carry only the scan enable and the last
# flop of each chain, which also serves the function.
set_input_delay {*}$core_clock -max 5.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
# scan_en changes only in a scan test, whose capture runs at 80 MHz in both grades (the scan enable mode), so
# it keeps the 7.5 ns inside the block that it has at 12.5 ns. This matters to the layout alone, which leaves
# scan_en free.
set_input_delay {*}$core_clock -max [expr {5.0 - (12.5 - $clk_period)}] [get_ports scan_en]
set_output_delay {*}$core_clock -max 5.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$apb_clock -max 18.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# resets
# rst_n and presetn are asynchronous. rst_n reaches only the first stage of its synchroniser and presetn only
# its synchroniser's clear pins here. Each is referred to its own clock so that no input is left without a
# delay, and the bound keeps the wire within one core cycle of the pin. Hold has no meaning for an
# asynchronous edge.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# The APB handshake crosses with held words and two-flop synchronisers on the request and the acknowledge,
# so the words are taken two core cycles after the request at the earliest. The bound is 12.5 ns in both
# speed grades, which is within those two cycles at 100 MHz. Hold across the crossing is meaningless.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The response word and the core-ready flag are held while the acknowledge is high and are sampled through
# the bridge's own synchronisers, so one core cycle is again ample.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
