# Skew of clk over every sink, and from each SRAM to its capture registers, at one corner

source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(CORNER)
set clock_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.7}]
set macro_limit [expr {[info exists ::env(MACRO_SKEW_LIMIT)] ? $::env(MACRO_SKEW_LIMIT) : 0.1}]

read_single_corner $corner
set stage $::env(STAGE)
if {![string match *.odb $stage]} {
    set stage $run_dir/$stage.odb
}
read_db $stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layers
# Parasitics come from the stage's SPEF if it has one, else from its global routes, else from the placement.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}

# Skew is the spread of the late rising arrivals, so the corner's derate scales every pin alike and
# on-chip variation is left to the timing checks.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc spread {pins} {
    set times [lmap pin $pins {arrival $pin}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    return [list $early $late [expr {$late - $early}]]
}

set failures 0
set report [open $report_dir/clock_skew_$corner.rpt w]
proc line {text} {
    puts $text
    puts $::report $text
}
proc judge {skew limit} {
    if {$skew > $limit} {
        incr ::failures
        return FAIL
    }
    return pass
}

# every sink
# The sinks are the register and macro clock pins; clock gates are part of the tree.
set sinks [all_registers -clock_pins -clock clk]
lassign [spread $sinks] early late skew
line [format "clock skew at %s, stage %s" $corner [file rootname [file tail $stage]]]
line ""
line [format "%-20s %6s %10s %10s %9s %9s  %s" group sinks early_ns late_ns skew_ns limit_ns verdict]
line [format "%-20s %6d %10.3f %10.3f %9.3f %9.3f  %s" clk [llength $sinks] $early $late $skew $clock_limit \
    [judge $skew $clock_limit]]

# each macro against its capture registers
# The capture registers are the flops of the macro's wrapper (u_queue0 for u_queue0.u_sram).
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
foreach macro [lsort $macros] {
    set wrapper [string range $macro 0 [string last . $macro]]
    set macro_pins [get_pins $macro/clk*]
    set registers [get_pins $wrapper*/CLK]
    lassign [spread [concat $macro_pins $registers]] early late skew
    line [format "%-20s %6d %10.3f %10.3f %9.3f %9.3f  %s" $macro [expr {[llength $macro_pins] + [llength $registers]}] \
        $early $late $skew $macro_limit [judge $skew $macro_limit]]
}
close $report

if {$failures} {
    puts "clock skew at $corner: $failures over the limit"
    exit 1
}
