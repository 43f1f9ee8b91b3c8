# Congestion of the placed design by a trial global route, which is not saved

source [file join [file dirname [info script]] .. flow load.tcl]

load_stage 3_4_detail_place
set ::stage_loaded 3_4_detail_place

# Global routing will take heavier adjustments than placement.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The make include can add options of the router's own (TRIAL_ROUTE_ARGS), such as one that holds every
# layer to its routing tracks, so that the overflow is counted against the tracks that detailed routing has.
set trial_args [expr {[info exists ::env(TRIAL_ROUTE_ARGS)] ? $::env(TRIAL_ROUTE_ARGS) : ""}]
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose {*}$trial_args

# outline for the congestion map: die, macros and the floorplan's regions
source [file join [file dirname [info script]] utilization.tcl]
set outline [open $report_dir/congestion_outline.txt w]
puts $outline "core $core_box"
set die [[block] getDieArea]
puts $outline [format "die %.2f %.2f %.2f %.2f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach inst $macros {
    puts $outline "macro [inst_box $inst]"
}
dict for {name box} $regions {
    puts $outline "region $name $box"
}
close $outline
