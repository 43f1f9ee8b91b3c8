# Detailed routing on met1 to met4; met5 holds only the supply straps

source [file join [file dirname [info script]] corners.tcl]

load_corners 5_1_global_route

set route_options [list -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/5_2_detail_route.drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne ""} {
    lappend route_options -droute_time_limit $::env(ROUTE_TIME_LIMIT)
}
# The router puts load cells on some long nets to end antenna faults, and places them itself. conb_1 keeps
# its free site on each side, as in every other legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_route {*}$route_options
check_placement -verbose

check_antennas -report_file $report_dir/5_2_antennas.rpt

save_stage 5_2_detail_route
