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

# row branches
# Each row's R4 copies and its cells' clock gates hang on one buffer of their own, so that the tree builder
# gives them one branch below it. The loop from the copies to the cells' state then shares all of its clock
# path down to that branch, and OCV is taken on the branch alone.
foreach row [lsort -unique [lmap inst [[block] getInsts] {
        if {![regexp {^(u_row[0-9]+)\.broadcast_} [$inst getName] -> row]} continue
        set row
    }]] {
    set sinks {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[string match "$row.broadcast_*" $name] || [string match "$row.g_cell*.u_cell.u_clock_gate.u_gate" $name]} {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                lappend sinks $clock
            }
        }
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set buffer [odb::dbInst_create [block] $master clkbuf_branch_$row]
    set net [odb::dbNet_create [block] clknet_branch_$row]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $sinks 0] getNet]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach clock $sinks {
        $clock disconnect
        $clock connect $net
        set box [[$clock getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: branch buffer over %d clock pins" $row [llength $sinks]]
}

# register clock gates
# Every register clock gate gets a buffer of its own beside it before the tree is built. The builder hangs a
# gate high in the tree, by the depth of the registers behind it, where the nets are long, and the buffer keeps
# the gate's own clock pin within the 150 ps of slew at tt. Built before the tree, the buffer is part of the
# design's own clock path, which the builder balances against the rest of the tree. Added after the tree, as
# in release 1.4 for the gates far from their drivers, it made the registers behind them late by its delay,
# and the skew went over 0.7 ns.
set gate_buffers 0
foreach gate [[block] getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} continue
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set name [string map {. _ \\ "" [ _ ] _} [$gate getName]]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clkbuf_gate_$name]
    set feed [odb::dbNet_create [block] clknet_gate_$name]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    $clock disconnect
    $clock connect $feed
    set location [$gate getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    incr gate_buffers
}
puts "register clock gates: $gate_buffers buffers of their own"
detailed_placement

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
# on the way. Each macro port's gate stands beside its clock pin behind a buffer of its own, which a copy of
# a buffer up to two levels above the leaf that clocks most of the port's own registers (its write or request
# registers and its read capture) drives, at the level that brings the macro nearest those registers' clock,
# so the macro is clocked with the registers that it trades data with in the half cycle. A port without such registers takes the nearest leaf. Hung on the leaf itself, the
# macro's large clock pin slowed that leaf's registers to 159 ps of slew at tt (150 ps allowed), and hung on
# the net above the leaf, the gate's own clock pin saw 0.23 ns. A nearest leaf at a shallower level of the
# tree left a queue read 0.5 ns ahead of its capture register and failed read hold at ff, where the repair
# below now holds each read at the 0.1 ns margin or near it (the SRAM slack report).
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
    if {![string match clknet_leaf_*_clk [$net getName]] || [clock_port $net] ne "clk"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaves [$iterm getInst] [[$iterm getInst] getLocation]
        }
    }
}

# registers of each macro port, by the wrapper's register names
set port_registers {
    clu_queue_ram {clk0 {sram_write_*} clk1 {read_data*}}
    clu_map_ram {clk0 {request_* port0_read_data*} clk1 {port1_read_data*}}
}

proc port_leaf {macro pin} {
    set wrapper [expr {[string match u_queue* $macro] ? "clu_queue_ram" : "clu_map_ram"}]
    set prefix [string range $macro 0 [expr {[string last . $macro] - 1}]]
    set counts {}
    foreach pattern [dict get $::port_registers $wrapper $pin] {
        foreach inst [[block] getInsts] {
            if {![string match "$prefix.$pattern" [$inst getName]]} continue
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            dict incr counts [[$clock getNet] getName]
        }
    }
    set best ""
    dict for {name count} $counts {
        if {[string match clknet_leaf_*_clk $name] && ($best eq "" || $count > [dict get $counts $best])} {
            set best $name
        }
    }
    if {$best eq ""} {
        return ""
    }
    foreach iterm [[[block] findNet $best] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set macro_feeds {}
foreach {gate iterm} $macro_gates {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [port_leaf [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    set kind "the port's registers'"
    if {$nearest eq ""} {
        set kind nearest
        foreach {leaf location} $leaves {
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
    }
    set location [$nearest getLocation]
    set best [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    # The gate takes its clock from two levels above the leaf: a copy of the leaf's grandparent in the tree
    # stands beside that buffer, on its input net, and drives a buffer beside the gate. The copy, the buffer and
    # the gate then take about the time of the grandparent, the parent and the leaf, and the macro is clocked
    # with its registers. Fed from the leaf's own input net, the gate and a buffer put the macro pins some 0.3
    # to 0.5 ns after their registers at ss and last among the sinks of clk; a copy on a higher net beside the
    # macro slowed that net's other branches, and a lone copy beside the higher buffer left 0.3 ns of slew on
    # the gate's clock pin at tt.
    set feed [[$nearest findITerm A] getNet]
    set source $nearest
    set candidates [list $nearest]
    foreach level {parent grandparent} {
        set driver ""
        foreach load [$feed getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            }
        }
        if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} break
        set source $driver
        set feed [[$driver findITerm A] getNet]
        lappend candidates $driver
    }
    set name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set copy [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_gate_${name}_copy]
    set long [odb::dbNet_create [block] clknet_gate_${name}_copy]
    $long setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm X] connect $long
    $copy setLocation {*}[$source getLocation]
    $copy setPlacementStatus PLACED
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clkbuf_gate_$name]
    set net [odb::dbNet_create [block] clknet_gate_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $long
    [$buffer findITerm X] connect $net
    [$gate findITerm CLK] connect $net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s: gate %s behind a copy of %s on %s, %s leaf %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$gate getName] [$source getName] [$feed getName] $kind [microns $best]]
    lappend macro_feeds $iterm $copy $nearest $source $candidates
}

# level of each copy
# The levels above a leaf take from 0.25 to 0.6 ns each, so a fixed two levels can leave a macro well ahead of
# its registers or behind them. With the copies in place, each macro pin's arrival is read on the placement's
# estimate, and its copy moves to the level whose input, plus the delay that the copy, the buffer and the gate
# take, comes nearest the arrival at the registers' leaf output.
detailed_placement
estimate_parasitics -placement
foreach {iterm copy leaf source candidates} $macro_feeds {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set macro_at [get_property $pin arrival_max_rise]
    set source_in [get_property [get_pins [$source getName]/A] arrival_max_rise]
    set structure [expr {$macro_at - $source_in}]
    set target [get_property [get_pins [$leaf getName]/X] arrival_max_rise]
    set chosen $source
    set error [expr {abs($macro_at - $target)}]
    foreach candidate $candidates {
        set input [get_property [get_pins [$candidate getName]/A] arrival_max_rise]
        set guess [expr {abs($input + $structure - $target)}]
        if {$guess < $error - 0.05} {
            set chosen $candidate
            set error $guess
        }
    }
    puts [format "%s: macro at %.3f, leaf out %.3f, copy of %s moves to %s (%.3f off)" [get_full_name $pin] \
        $macro_at $target [$source getName] [$chosen getName] $error]
    if {$chosen ne $source} {
        [$copy findITerm A] disconnect
        [$copy findITerm A] connect [[$chosen findITerm A] getNet]
        $copy setLocation {*}[$chosen getLocation]
        $copy setPlacementStatus PLACED
    }
}

detailed_placement

# timing after the tree
# Port budgets count from the mean clock arrival, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

detailed_placement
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
