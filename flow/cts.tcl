# Clock trees for clk and pclk, the SRAMs hung on the register tree, and timing repair

source [file join [file dirname [info script]] corners.tcl]

load_corners 3_4_detail_place 0
estimate_parasitics -placement

# SRAM port clock gates
# Each macro clock pin is driven by its port's clock gate. The tree builder would put the gates on a tree
# of their own, clocked well ahead of the registers, so their clock pins are taken off clk here and hung on
# the register tree once it stands.
set macro_gates {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set gate ""
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                set gate [$load getInst]
            }
        }
        if {$gate eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
            error "[$inst getName]/$pin is not driven by a clock gate"
        }
        lappend macro_gates $gate $iterm
        [$gate findITerm CLK] disconnect
    }
}

# the tree
# The skew bound leaves room for routing within the 0.7 ns of the clk budget. Leaf clusters are held to
# 50 um across, because a leaf that reached a lone flop across a macro face left ten clock pins at 159 ps
# of slew at tt (150 ps allowed).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_skew 0.25 -sink_clustering_enable -sink_clustering_max_diameter 50

# leaves for the macros
# A leaf of the tree qualifies if a chain of buffers alone leads back to the clk port, with no clock gate
# on the way. Each macro port's gate stands beside its clock pin and is fed from the net that feeds the
# nearest such leaf, so the pin sees about the latency of a leaf. Hung on the leaf itself, the macro's
# large clock pin slowed that leaf's registers to 159 ps of slew at tt (150 ps allowed).
proc clock_port {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

set leaves {}
foreach net [[block] getNets] {
    if {![string match clknet_leaf_* [$net getName]] || [clock_port $net] ne "clk"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaves [$iterm getInst] [[$iterm getInst] getLocation]
        }
    }
}

foreach {gate iterm} $macro_gates {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach {leaf location} $leaves {
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    [$gate findITerm CLK] connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "%s/%s: gate %s on %s, nearest leaf %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$gate getName] [$feed getName] [microns $best]]
}

detailed_placement

# timing after the tree
# Port budgets count from the mean clock arrival, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corners 4_cts_before_repair

set held_port_nets [port_nets]
set_dont_touch $held_port_nets
repair_timing -setup -hold -hold_margin 0.1
unset_dont_touch $held_port_nets
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_cts

save_stage 4_cts 1
