# Slow and fast corners for the stages from the clock tree on

source [file join [file dirname [info script]] load.tcl]

# The SRAMs have a typical view only, which serves both corners; the SDC derates it.
proc read_corner_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    define_corners slow fast
    read_liberty -corner slow $::env(LIB_SLOW)
    read_liberty -corner fast $::env(LIB_FAST)
    foreach corner {slow fast} {
        foreach lib $::env(SRAM_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    avoid_cells
}

# One corner alone, as sign-off times it, for reports and views of a corner (slow, typical or fast).
proc read_single_corner {corner} {
    set libraries {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST}
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_liberty $::env([dict get $libraries $corner])
    foreach lib $::env(SRAM_LIBS) {
        read_liberty $lib
    }
    avoid_cells
}

proc load_corners {stage {tree_built 1}} {
    read_corner_libraries
    read_db $::run_dir/$stage.odb
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FILE)
    set_layers
}

# worst slack, total negative slack and failing endpoints of one corner
proc corner_slack {corner delay} {
    set worst 1e30
    set total 0.0
    set count 0
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    return [list $worst $total $count]
}

proc report_corners {name} {
    set report [file join $::report_dir $name]
    set channel [open $report.slack.rpt w]
    puts $channel [format "%-6s %-6s %9s %11s %9s" corner check wns_ns tns_ns failing]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            lassign [corner_slack $corner $delay] worst total count
            puts $channel [format "%-6s %-6s %9.3f %11.3f %9d" $corner $check $worst $total $count]
        }
    }
    close $channel
    report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
}
