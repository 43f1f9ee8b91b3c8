# Skew of clk over every sink at one corner, and, as information, from each SRAM read port to its
# capture registers

source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(CORNER)
set clock_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.7}]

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
set clock_pins $sinks
lassign [spread $sinks] early late skew
line [format "clock skew at %s, stage %s" $corner [file rootname [file tail $stage]]]
line ""
line [format "%-24s %6s %10s %10s %9s %9s  %s" group sinks early_ns late_ns skew_ns limit_ns verdict]
line [format "%-24s %6d %10.3f %10.3f %9.3f %9.3f  %s" clk [llength $sinks] $early $late $skew $clock_limit \
    [judge $skew $clock_limit]]
line ""
line [format "%-24s %6s %10s %10s %9s %18s" "read port" sinks early_ns late_ns skew_ns late_after_macro_ns]

# each macro port against its capture registers
# This has no limit of its own: the SRAM timing model makes the sign-off's hold check see a capture register
# clocked later than its macro. late_after_macro_ns is how much later the last one is clocked. The capture registers of a port are the flops that its dout pins reach. Walking back from their data and
# enable pins then finds the port's clock pin and the flop that enables the capture. The scan pins (SCD, SCE)
# are left out of that walk, because the chain enters from unrelated registers.
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
foreach macro [lsort $macros] {
    set groups 0
    foreach port {0 1} {
        set outputs [get_pins -quiet $macro/dout$port*]
        if {![llength $outputs]} continue
        set captures [get_fanout -from $outputs -endpoints_only -flat -only_cells]
        if {![llength $captures]} continue
        set data {}
        foreach pin [get_pins -of_objects $captures -filter "direction == input"] {
            if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni {SCD SCE}} {
                lappend data $pin
            }
        }
        set name ""
        set group {}
        foreach pin [get_fanin -to $data -startpoints_only -flat] {
            if {$pin ni $clock_pins} continue
            lappend group $pin
            if {[get_full_name [get_property $pin instance]] eq $macro} {
                set name [get_full_name $pin]
            }
        }
        foreach pin [get_pins -of_objects $captures] {
            if {[get_property $pin is_register_clock]} {
                lappend group $pin
            }
        }
        incr groups
        # A port whose clock pin is not on clk cannot be reported, and fails.
        if {$name eq ""} {
            incr ::failures
            line [format "%-24s %6d  read clock not found on clk: FAIL" $macro/dout$port [llength $group]]
            continue
        }
        lassign [spread $group] early late skew
        line [format "%-24s %6d %10.3f %10.3f %9.3f %18.3f" $name [llength $group] \
            $early $late $skew [expr {$late - [arrival [get_pins $name]]}]]
    }
    # A macro whose read data reaches no register cannot be reported, and so fails.
    if {!$groups} {
        incr ::failures
        line [format "%-24s %6d  no capture register found: FAIL" $macro 0]
    }
}
close $report

if {$failures} {
    puts "clock skew at $corner: $failures failures"
    exit 1
}
