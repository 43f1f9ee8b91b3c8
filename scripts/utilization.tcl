# Utilization over the core less the macros, and cell density by region of the floorplan

source [file join [file dirname [info script]] .. flow load.tcl]

if {![info exists ::stage_loaded]} {
    load_stage $::env(STAGE)
    set ::stage_loaded $::env(STAGE)
}

proc box_area {x0 y0 x1 y1} {
    return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [box_area [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [[block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set core_area [box_area {*}$core_box]

set macros {}
set macro_area 0.0
set cell_area 0.0
set cells {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [box_area {*}[inst_box $inst]]}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [box_area {*}[inst_box $inst]]}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# regions
# Regions run west to east between the macro columns, found from the macros themselves: each column is
# split into its channels (outer south, middle, outer north) by the macros in it.
proc macro_named {path} {
    foreach inst $::macros {
        if {[string match "$path*" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro under $path"
}

lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [list map [macro_named u_map_lo] [macro_named u_map_hi] \
    queue_a [macro_named u_queue0] [macro_named u_queue1] \
    queue_b [macro_named u_queue2] [macro_named u_queue3]]

set regions {}
set west $core_x0
set gap_names {apb_channel column_channel bay}
set index 0
foreach {name south north} $columns {
    lassign [inst_box $south] x0 south_y0 x1 south_y1
    lassign [inst_box $north] - north_y0 - north_y1
    dict set regions [lindex $gap_names $index] [list $west $core_y0 $x0 $core_y1]
    dict set regions ${name}_south [list $x0 $core_y0 $x1 $south_y0]
    dict set regions ${name}_middle [list $x0 $south_y1 $x1 $north_y0]
    dict set regions ${name}_north [list $x0 $north_y1 $x1 $core_y1]
    set west $x1
    incr index
}
dict set regions east_channel [list $west $core_y0 $core_x1 $core_y1]

set density {}
dict for {name box} $regions {
    set area [box_area {*}$box]
    set used 0.0
    set count 0
    foreach inst $cells {
        set part [overlap $box [inst_box $inst]]
        if {$part > 0} {
            set used [expr {$used + $part}]
            incr count
        }
    }
    set percent [expr {$area > 0 ? 100.0 * $used / $area : 0.0}]
    dict set density $name [list $area $count $percent]
}

set report [open $report_dir/utilization.rpt w]
foreach channel [list stdout $report] {
    puts $channel [format "stage %s" $::stage_loaded]
    puts $channel [format "core %.0f um2, macros %.0f um2, cells with taps %.0f um2 (%d)" \
        $core_area $macro_area $cell_area [llength $cells]]
    puts $channel [format "utilization %.2f %%" $utilization]
    puts $channel [format "%-16s %12s %8s %9s" region area_um2 cells density]
    dict for {name figures} $density {
        lassign $figures area count percent
        puts $channel [format "%-16s %12.0f %8d %8.1f%%" $name $area $count $percent]
    }
}
close $report
