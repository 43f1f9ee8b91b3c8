# Clock trees for clk and pclk, the SRAMs hung on the register tree, and timing repair

source [file join [file dirname [info script]] corners.tcl]

load_corners 3_4_detail_place 0
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well ahead of the registers. Their
# clock pins are taken off clk here and hung on the register tree once it stands.
set macros {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach pin {clk0 clk1} {
        [$inst findITerm $pin] disconnect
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
# on the way. A macro clock pin is never hung on a leaf itself: its large pin slowed that leaf's registers
# to 159 ps of slew at tt (150 ps allowed). A pin gets a buffer of its own on the net that feeds a leaf,
# so it sees about the latency of a leaf.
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
set macro_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set pin_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc nearest_leaf {x y} {
    set nearest ""
    set best 0
    foreach {leaf location} $::leaves {
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    return [list $nearest $best]
}

proc add_clock_buffer {name feed x y {master ""}} {
    if {$master eq ""} {
        set master $::macro_buffer
    }
    set buffer [odb::dbInst_create [block] $master clkbuf_macro_$name]
    set net [odb::dbNet_create [block] clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# capture groups
# A read port's data is captured half a cycle after the macro's clock edge, by registers beside its dout
# pins that the port's pending flop enables. Left on the tree, these registers sit on leaves of different
# branches, 0.1 to 0.3 ns apart (run 023), beyond the 0.1 ns budget. So each port's capture registers and
# its pending flop leave their leaves for buffers of their own, in runs of at most twelve along the face,
# and the port's clock pin joins the nearest run. That run's buffer is a clkbuf_16 halfway between its
# registers and the pin, since port 0's pin can lie far from its data pins (0.80 ns of slew on u_map_hi's
# clk0 with a clkbuf_8 among the registers). A buffer of the pin's own arrived 0.3 ns after the registers.
# Every buffer of a port hangs on the net that feeds the leaf which held most of the group, so the group
# keeps about the latency of a leaf.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set grouped {}
set groups {}
foreach macro $macros {
    foreach port {0 1} {
        set iterm [$macro findITerm clk$port]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set name "[string map {. _} [$macro getName]]_clk$port"

        set flops {}
        set outputs [get_pins -quiet [$macro getName]/dout$port*]
        if {[llength $outputs]} {
            set captures [get_fanout -from $outputs -endpoints_only -flat -only_cells]
            set data {}
            foreach pin [get_pins -of_objects $captures -filter "direction == input"] {
                if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni {SCD SCE}} {
                    lappend data $pin
                }
            }
            foreach cell [concat [get_cells -of_objects [get_fanin -to $data -startpoints_only -flat]] $captures] {
                set inst [[block] findInst [get_full_name $cell]]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
                if {[lsearch -exact $flops $inst] < 0 && [lsearch -exact $grouped $inst] < 0} {
                    lappend flops $inst
                }
            }
        }

        # A port whose data reaches no register keeps a buffer of its own beside the pin.
        if {![llength $flops]} {
            lassign [nearest_leaf $pin_x $pin_y] leaf distance
            $iterm connect [add_clock_buffer $name [[$leaf findITerm A] getNet] $pin_x $pin_y]
            puts [format "%s/clk%d: own buffer, nearest leaf %.1f um away" [$macro getName] $port [microns $distance]]
            continue
        }

        # feed of the leaf that held most of the group
        array unset held
        foreach flop $flops {
            set leaf_net [[$flop findITerm CLK] getNet]
            foreach leaf_iterm [$leaf_net getITerms] {
                set input [[$leaf_iterm getInst] findITerm A]
                if {[$leaf_iterm isOutputSignal] && $input ne "NULL"} {
                    incr held([[$input getNet] getName])
                }
            }
        }
        set feed_name ""
        foreach candidate [array names held] {
            if {$feed_name eq "" || $held($candidate) > $held($feed_name)} {
                set feed_name $candidate
            }
        }
        set feed [[block] findNet $feed_name]

        # runs of at most twelve registers along the face
        set ordered [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
        }}} $flops]
        set runs [expr {([llength $ordered] + 11) / 12}]
        set size [expr {([llength $ordered] + $runs - 1) / $runs}]
        set centres {}
        set pin_run 0
        for {set run 0} {$run < $runs} {incr run} {
            set members [lrange $ordered [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach flop $members {
                incr sum_x [lindex [$flop getLocation] 0]
                incr sum_y [lindex [$flop getLocation] 1]
            }
            set x [expr {$sum_x / [llength $members]}]
            set y [expr {$sum_y / [llength $members]}]
            lappend centres [list $x $y $members]
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$run == 0 || $distance < $pin_distance} {
                set pin_run $run
                set pin_distance $distance
            }
        }
        set run 0
        set group_buffers {}
        foreach centre $centres {
            lassign $centre x y members
            if {$run == $pin_run} {
                set x [expr {($x + $pin_x) / 2}]
                set y [expr {($y + $pin_y) / 2}]
                set net [add_clock_buffer ${name}_$run $feed $x $y $::pin_buffer]
                $iterm connect $net
            } else {
                set net [add_clock_buffer ${name}_$run $feed $x $y $::macro_buffer]
            }
            lappend group_buffers [[block] findInst clkbuf_macro_${name}_$run]
            foreach flop $members {
                set clock [$flop findITerm CLK]
                $clock disconnect
                $clock connect $net
                lappend grouped $flop
            }
            incr run
        }
        lappend groups [list $name $feed $group_buffers [concat [lmap flop $flops {string cat [$flop getName] /CLK}] \
            [list [$macro getName]/clk$port]]]
        puts [format "%s/clk%d: %d capture registers on %d buffers from %s, pin on run %d, %.1f um from its centre" \
            [$macro getName] $port [llength $flops] $runs $feed_name $pin_run [microns $pin_distance]]
    }
}


# group latency
# A group whose buffers load its feed heavily, or whose pin wire is long, can arrive well after the tree's
# registers (0.35 ns after them on the maps in the trial of run 024). A group that arrives more than
# 0.55 ns after the tree's earliest register, which would leave too little of the 0.7 ns clk budget for
# routing, moves one level up the tree, to the net that feeds its feed's driver.
estimate_parasitics -placement
set tree_early 1e9
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock"] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [lsearch -exact $grouped $inst] >= 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $tree_early} {
        set tree_early $arrival
    }
}
set tree_late [expr {$tree_early + 0.55}]
foreach group $groups {
    lassign $group name feed buffers members
    set group_late 0.0
    foreach member $members {
        set arrival [get_property [get_pins $member] arrival_max_rise]
        if {$arrival > $group_late} {
            set group_late $arrival
        }
    }
    set parent ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            set parent [[[$iterm getInst] findITerm A] getNet]
        }
    }
    if {$group_late > $tree_late && $parent ne ""} {
        foreach buffer $buffers {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $parent
        }
        puts [format "%s: %.3f ns against %.3f allowed, moved to %s" $name $group_late $tree_late \
            [$parent getName]]
    }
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
