# Global routing, timing repair on the routes, and antenna repair

source [file join [file dirname [info script]] corners.tcl]

load_corners 4_cts

# antenna values of the SRAM inputs
# The kit's SRAM LEFs give no gate area, so the antenna check would pass any wire into a macro. The gate
# areas of the run-time LEF copies are put on the loaded masters, and stay in the database from here on.
foreach lef $::env(SRAM_ANTENNA_LEFS) {
    set master ""
    set pin ""
    set file [open $lef]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $master ne "NULL"} {
            set mterm [$master findMTerm $pin]
            if {![$mterm hasDefaultAntennaModel]} {
                [$mterm createDefaultAntennaModel] addGateAreaEntry $area
            }
        }
    }
    close $file
}

# layer adjustments
# Heavier than placement's 0.2 on the lower layers, which the cells' pins and the straps crowd.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set route_options [list -congestion_report_file $report_dir/5_1_congestion.rpt -verbose]
if {$::env(ALLOW_CONGESTION)} {
    lappend route_options -allow_congestion
}
global_route {*}$route_options

# timing on the routes
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -global_routing
report_corners 5_1_global_route_before_repair

# Long nets that placement's estimate took as short, such as test_mode across the die, get their
# buffers here.
# Extraction reads slews a little slower than the global route's estimate (0.77 ns against the 0.75 ns
# limit on five pins of run 019), so the electrical repair keeps a 20% margin.
global_route -start_incremental
set held_port_nets [port_nets]
set_dont_touch $held_port_nets
repair_electrical -slew_margin 20 -cap_margin 20
# The kit-update ECO resizes no frozen cell and reads 12% more wire capacitance, which took 0.27 ns from a row
# loop path of a trial at 10 ns, so setup keeps 0.2 ns in hand here.
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.1
detailed_placement
global_route -end_incremental

# antennas
# The repair's repeaters can leave slow edges on detoured nets, so the electrical repair runs once more.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
global_route -start_incremental
repair_electrical -slew_margin 20 -cap_margin 20
unset_dont_touch $held_port_nets
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $report_dir/5_1_antennas.rpt

# spares
# They go in after the last repair, so that the tree builder and the repairs see the placement without
# them, and before the decaps, which take the free sites.
global_route -start_incremental
source [file join [file dirname [info script]] spares.tcl]
global_route -end_incremental
check_placement -verbose

# decaps
# They go into every free site before detailed routing, since the router then keeps its wires clear of them.
source [file join [file dirname [info script]] decap.tcl]
insert_decaps
check_placement -verbose

estimate_parasitics -global_routing
report_corners 5_1_global_route

save_stage 5_1_global_route
