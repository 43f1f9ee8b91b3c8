# Slew at every clock pin of clk and pclk at tt, on extracted wires: registers, clock gates and macros

source [file join [file dirname [info script]] .. flow corners.tcl]

read_single_corner typical
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layers
set limit 0.150
set report_file $::env(SLEW_REPORT)

# walk of each clock network
# Buffers and inverters carry the clock on, clock gates too; every clock pin that they feed is checked.
set pins {}
foreach port {clk pclk} {
    set frontier [list [[[block] findBTerm $port] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+)_[0-9]+$} $master]} {
                    set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                    lappend pins [list buffers $port "[$inst getName]/[[$iterm getMTerm] getName]"]
                } elseif {[string match *dlclkp* $master]} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} continue
                    set gclk [[$inst findITerm GCLK] getNet]
                    set kind register_gates
                    foreach load [$gclk getITerms] {
                        if {[[[$load getInst] getMaster] isBlock]} {
                            set kind macro_gates
                        }
                    }
                    lappend pins [list $kind $port "[$inst getName]/CLK"]
                    lappend next $gclk
                } elseif {[string match *diode* $master]} {
                    continue
                } elseif {[[$inst getMaster] isBlock]} {
                    lappend pins [list macros $port "[$inst getName]/[[$iterm getMTerm] getName]"]
                } else {
                    lappend pins [list registers $port "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        set frontier $next
    }
}

# extracted wires
extract_parasitics -ext_model_file $::env(SLEW_RCX)
set spef [file rootname $report_file].spef
write_spef $spef

# bad input
# SLEW_FAULT=gate_wire gives the clock net of each macro port gate sixty times its extracted resistance and
# capacitance to ground, as if the gate stood sixty times farther from its driver. The check must then fail.
if {[info exists ::env(SLEW_FAULT)] && $::env(SLEW_FAULT) eq "gate_wire"} {
    set targets {}
    foreach entry $pins {
        lassign $entry kind port name
        if {$kind eq "macro_gates"} {
            lappend targets [[[[block] findITerm $name] getNet] getName]
        }
    }
    set input [open $spef]
    set lines [split [read $input] "\n"]
    close $input
    set ids {}
    foreach line $lines {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id net] && [lsearch -exact $targets $net] >= 0} {
            lappend ids $id
        }
    }
    set output [open [file rootname $spef]_fault.spef w]
    set scaled 0
    set inside 0
    foreach line $lines {
        if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> id total]} {
            set inside [expr {[lsearch -exact $ids $id] >= 0}]
            if {$inside} {
                set line "*D_NET $id [expr {$total * 60}]"
                incr scaled
            }
        } elseif {$inside && [regexp {^([0-9]+) (\S+) ([0-9.eE+-]+)$} $line -> index node value]} {
            set line "$index $node [expr {$value * 60}]"
        } elseif {$inside && [regexp {^([0-9]+) (\S+) (\S+) ([0-9.eE+-]+)$} $line -> index from to value]} {
            set line "$index $from $to [expr {$value * 60}]"
        }
        puts $output $line
    }
    close $output
    set spef [file rootname $spef]_fault.spef
    puts "bad input: sixty times the wire on the clock nets of $scaled macro port gates"
}
read_spef $spef

# slew by kind of pin
set report [open $report_file w]
proc line {text} {
    puts $text
    puts $::report $text
}
line [format "clock-pin slew at tt, %s, limit %.0f ps" [file tail $::env(SLEW_RCX)] [expr {$limit * 1e3}]]
line [format "%-16s %7s %7s %9s  %s" kind pins over "worst ps" "worst pin"]
set failed 0
foreach kind {registers register_gates macro_gates macros buffers} {
    set count 0
    set over 0
    set worst 0.0
    set worst_pin -
    foreach entry $pins {
        lassign $entry pin_kind port name
        if {$pin_kind ne $kind} continue
        incr count
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit && $kind ne "buffers"} {
            incr over
        }
    }
    line [format "%-16s %7d %7d %9.1f  %s" $kind $count $over [expr {$worst * 1e3}] $worst_pin]
    if {$kind ne "buffers"} {
        incr failed $over
        if {$count == 0} {
            line "FAIL no $kind found on the clock networks"
            incr failed
        }
    }
}
# Clock buffers' inputs are listed for reference; the limit holds the pins of registers, gates and macros.
if {$failed} {
    line "FAIL $failed clock pins over [expr {$limit * 1e3}] ps"
    close $report
    exit 1
}
line "pass every clock pin within [expr {$limit * 1e3}] ps"
close $report
