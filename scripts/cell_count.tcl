# Cell count of the synthesized netlist, by kind

source [file join [file dirname [info script]] .. flow load.tcl]

read_libraries
read_verilog $run_dir/1_synth.v
link_design $design

set counts {macros 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0}
set areas {macros 0.0 cells 0.0}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {__s?e?df|__dl[a-z]*_} $name] && ![string match *dlclkp* $name] && ![string match *dlygate* $name] && ![string match *dlymetal* $name]} {
        dict incr counts flops
    } elseif {[string match *dlclkp* $name]} {
        dict incr counts clock_gates
    } elseif {[regexp {__(clk)?buf_} $name]} {
        dict incr counts buffers
    } elseif {[regexp {__(clk)?inv_} $name]} {
        dict incr counts inverters
    } elseif {[string match *conb* $name]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
}

set report [open $report_dir/cell_count.rpt w]
foreach channel [list stdout $report] {
    set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts macros]}]
    puts $channel [format "%-34s %10d" "standard cells" $cells]
    puts $channel [format "%-34s %10d" "logic cells without buffers" [expr {$cells - [dict get $counts buffers]}]]
    puts $channel [format "%-34s %10d" "  of which flops" [dict get $counts flops]]
    puts $channel [format "%-34s %10d" "  of which clock gates" [dict get $counts clock_gates]]
    puts $channel [format "%-34s %10d" "  of which inverters" [dict get $counts inverters]]
    puts $channel [format "%-34s %10d" "  of which tie cells" [dict get $counts ties]]
    puts $channel [format "%-34s %10d" "buffers" [dict get $counts buffers]]
    puts $channel [format "%-34s %10d" "macros" [dict get $counts macros]]
    puts $channel [format "%-34s %10.0f" "standard-cell area (um2)" [dict get $areas cells]]
    puts $channel [format "%-34s %10.0f" "macro area (um2)" [dict get $areas macros]]
}
close $report
