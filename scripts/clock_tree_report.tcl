# Clock tree of clk at one corner: cells by type, levels, insertion delay, worst clock-pin slew and the
# power of the clock network

source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(CORNER)
read_single_corner $corner
set stage $::env(STAGE)
if {![string match *.odb $stage]} {
    set stage $run_dir/$stage.odb
}
read_db $stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layers

# The kit update's RC rules (LAYER_RC) replace the kit's own for the estimate.
set rules kit
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
    source $::env(LAYER_RC)
    set_wire_rc -signal -layer met1
    set_wire_rc -clock -layer met3
    set rules update
}
if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}

# walk of the tree
# Buffers, delay cells and inverters carry the clock on, clock gates too (counted apart); every other clock pin is a
# sink. depth holds the number of buffers and inverters from the clk port.
set cells {}
set clock_nets {}
set sinks {}
set gates 0
set longest 0
set frontier [list [[[block] findBTerm clk] getNet] 0]
while {[llength $frontier]} {
    set next {}
    foreach {net depth} $frontier {
        lappend clock_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+)_[0-9]+$} $master]} {
                dict incr cells $master
                set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                # A dummy load that the tree builder left has no output net.
                if {$output ne "NULL"} {
                    lappend next $output [expr {$depth + 1}]
                }
            } elseif {[string match *dlclkp* $master]} {
                dict incr cells $master
                incr gates
                lappend sinks "[$inst getName]/CLK"
                lappend next [[$inst findITerm GCLK] getNet] $depth
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                set longest [expr {max($longest, $depth)}]
            }
        }
    }
    set frontier $next
}

proc line {text} {
    puts $text
    puts $::report $text
}
set report [open $report_dir/clock_tree_${corner}_$rules.rpt w]
line [format "clock tree of clk at %s, stage %s, %s RC rules" $corner [file rootname [file tail $stage]] $rules]
line ""
set buffers 0
foreach master [lsort [dict keys $cells]] {
    line [format "%-32s %6d" [string map {sky130_fd_sc_hd__ ""} $master] [dict get $cells $master]]
    if {![string match *dlclkp* $master]} {
        incr buffers [dict get $cells $master]
    }
}
line [format "%-32s %6d" "buffers and inverters" $buffers]
line [format "%-32s %6d" "clock gates" $gates]
line [format "%-32s %6d" "levels, longest buffer chain" $longest]

# insertion delay and slew
# Insertion is the late rising arrival at the register and macro clock pins. Slew is the worst of rise and
# fall, by kind of clock pin.
set arrivals {}
set worst {registers {0.0 ""} macros {0.0 ""} gates {0.0 ""}}
foreach name $sinks {
    set pin [get_pins $name]
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match *dlclkp* $cell]} {
        set kind gates
    } elseif {[string match *sram* $cell]} {
        set kind macros
    } else {
        set kind registers
    }
    set slew [get_property $pin slew_max]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
    }
    if {$kind ne "gates"} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
}
line [format "%-32s %6d" "sinks" [llength $arrivals]]
line [format "%-32s %6.3f %6.3f %6.3f" "insertion min mean max, ns" [tcl::mathfunc::min {*}$arrivals] \
    [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
dict for {kind figure} $worst {
    line [format "%-32s %6.3f  %s" "worst slew at $kind, ns" {*}$figure]
}

# power
# Wire and pin capacitance of every clock net, gated ones as if always enabled, times f V^2 at the
# corner's supply, and the timer's clock group at its default activity, which adds the cells' internal
# power. Both are figures for comparing trees, not the sign-off's power.
set wire 0.0
set pins 0.0
foreach net $clock_nets {
    set sta_net [get_nets [$net getName]]
    set wire [expr {$wire + [get_property $sta_net wire_capacitance]}]
    set pins [expr {$pins + [get_property $sta_net pin_capacitance]}]
}
set supply [dict get {slow 1.60 typical 1.80 fast 1.95} $corner]
set frequency [expr {1.0 / [get_property [get_clocks clk] period]}]
line [format "%-32s %6d" "clock nets" [llength $clock_nets]]
line [format "%-32s %8.1f %8.1f" "wire and pin capacitance, pF" $wire $pins]
line [format "%-32s %8.2f" "clock net power C f V^2, mW" [expr {($wire + $pins) * $frequency * $supply * $supply}]]
with_output_to_variable power {report_power}
if {[regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage sum]} {
    line [format "%-32s %8.2f" "clock group power, mW" [expr {$sum * 1e3}]]
}
close $report
