# Synthesis of lomnica_clu with gatesyn (gatesyn tools/synth.tcl); flow.mk sets the environment

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set reports $::env(REPORT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The slow corner comes first, since it sets the units. The SRAM views are the run-time copies without the
# 0.04 ns pin limit and come last.
read_liberty -dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0} $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(SRAM_LEFS)

# Scan flops are left to the scan swap after the floorplan, so synthesis maps to plain flops only.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# registers as written
# The register policy keeps every register of the source under its own name and polarity, so that the
# sign-off's register checks and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# sources
read_rtl -top $design {*}$::env(RTL_FILES)
link_design

# kept instances
# A clock gate whose enable synthesis finds constant would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The inner stages guide the equivalence checker. The longest effort builds at high and medium too and keeps the
# best; at 10 ns it gave 1,000 um2 less than high, which the floorplan check's utilization band needs. Four tries
# build it from four seeds and keep the one that the estimate rates best: after the register file change of
# design review row 86 one build started at 47.00%, over the band, and the four gave 164 um2 less (46.99%).
# -goal area gave the same netlist as the default goal.
synthesize -effort max -tries 4 -stages $out/synth_stages

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -group_path_count 5 > $reports/synth_checks.rpt
write_netlist $out/1_synth.v
