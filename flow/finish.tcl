# Fill, supplies, and the final database, netlist, abstract and parasitics

source [file join [file dirname [info script]] corners.tcl]

load_corners 5_3_antenna_repair

# repairs on the routed layout
source [file join [file dirname [info script]] decap.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set global_options {}
if {$::env(ALLOW_CONGESTION)} {
    lappend global_options -allow_congestion
}
set detail_options [list -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/6_final_repair.drc.rpt -verbose 1]
reroute_detours 6_final_detours.rpt
repair_routed_setup $rules_dir/rules.openrcx.sky130A.max.calibre 6_final_setup 0.7
repair_routed_until_clean $rules_dir/rules.openrcx.sky130A.max.calibre 6_final_routed
puts "decaps taken out for diodes: $decaps_removed"

# fill
# Plain fill in the sites that the decaps left, since decap cells put in after routing can break spacing to
# the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# final database
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final 1
write_verilog $run_dir/6_final.v

# abstract
write_abstract_lef -bloat_occupied_layers $run_dir/6_final.lef

# parasitics
# These are sky130A's calibre rules, the maximum for the slow corner and the minimum for the fast. A trial
# on a layout that is known to route with faults (ALLOW_CONGESTION) keeps its parasitics anyway, so that
# the views can still be made.
set extract_options {}
if {$::env(ALLOW_CONGESTION)} {
    lappend extract_options -allow_connection_faults
}
foreach {corner rules} {slow max typical nom fast min} {
    extract_parasitics {*}$extract_options -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $run_dir/6_final_$corner.spef
}

# timing on the extracted wires
read_spef -corner slow $run_dir/6_final_slow.spef
read_spef -corner fast $run_dir/6_final_fast.spef
report_corners 6_final
