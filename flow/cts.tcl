# Clock trees for clk and pclk, the SRAMs hung on the register tree, and timing repair

source [file join [file dirname [info script]] corners.tcl]

load_corners 3_4_detail_place 0
estimate_parasitics -placement

# capture groups
# A read port's capture registers take its dout half a cycle after the port's clock, so they and that clock
# pin go on a leaf of their own beside the macro. The registers are the flops that the port's dout pins
# reach. Walking back from their data and enable pins (the scan pins aside) gives the port's clock pin and
# the flop that enables the capture.
proc db_iterm {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

set groups {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {0 1} {
        set outputs [get_pins -quiet [$inst getName]/dout$port*]
        if {![llength $outputs]} continue
        set captures [get_fanout -from $outputs -endpoints_only -flat -only_cells]
        if {![llength $captures]} continue
        set data {}
        set clocks {}
        foreach pin [get_pins -of_objects $captures -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend clocks $pin
            } elseif {[get_property $pin lib_pin_name] ni {SCD SCE}} {
                lappend data $pin
            }
        }
        foreach pin [get_fanin -to $data -startpoints_only -flat] {
            if {[get_property $pin is_register_clock]} {
                lappend clocks $pin
            }
        }
        set clocks [lsort -unique $clocks]
        set sinks [lmap pin $clocks {db_iterm $pin}]
        set name [lindex [split [$inst getName] .] 0]_clk$port
        set root [[lindex $sinks 0] getNet]
        foreach iterm $sinks {
            if {[$iterm getNet] ne $root} {
                error "capture group $name: [[$iterm getInst] getName] is not on [$root getName]"
            }
        }
        lappend groups $name $sinks $clocks
        puts "capture group $name: [llength $sinks] clock pins"
    }
}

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
# The skew bound leaves room for routing within the 0.7 ns of the clk budget.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_skew 0.25

# The capture registers stay in the tree while it is built, because the tree came out 0.4 ns deeper without
# them. They are taken off their leaves now. A leaf buffer left with no load stays in place as a dummy load,
# so that the branch above keeps the load that it was balanced for. Removing one such buffer made its two
# siblings 0.3 ns early and broke the 0.7 ns of clk skew.
set group_pins {}
foreach {name sinks clocks} $groups {
    foreach iterm $sinks {
        set leaf [$iterm getNet]
        $iterm disconnect
        lappend group_pins $iterm
        if {$leaf eq "NULL" || [llength [$leaf getITerms]] > 1} continue
        [$leaf getFirstOutput] disconnect
        odb::dbNet_destroy $leaf
    }
}

# leaves for the write ports
# A leaf of the tree qualifies if a chain of buffers alone leads back to the clk port, with no clock gate
# on the way. Each write port's clock pin joins the nearest such leaf.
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
set leaf_buffers {}
foreach net [[block] getNets] {
    if {![string match clknet_leaf_* [$net getName]] || [clock_port $net] ne "clk"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaves $net [[$iterm getInst] getLocation]
            lappend leaf_buffers [$iterm getInst]
        }
    }
}

foreach macro $macros {
    foreach pin {clk0 clk1} {
        set iterm [$macro findITerm $pin]
        if {$iterm in $group_pins} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach {net location} $leaves {
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $net
                set best $distance
            }
        }
        $iterm connect $nearest
        puts [format "%s/%s on %s, driver %.1f um away" [$macro getName] $pin [$nearest getName] [microns $best]]
    }
}

# timing after the tree
# Port budgets count from the mean clock arrival, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# leaves for the capture groups
# Each group gets one buffer at the mean position of its pins, moved out of the macro where that falls inside
# it. The buffer joins the tree on a net that feeds one of the nearest leaf buffers. Of those nets and two
# buffer sizes, the one that brings the group closest to the median register latency is kept.
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
        lappend arrivals $time
    }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "median clk latency %.3f ns over %d registers" $target [llength $arrivals]]

proc outside_macros {x y} {
    set clearance [dbu 3.0]
    foreach macro $::macros {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $clearance}]
        set y0 [expr {[$box yMin] - $clearance}]
        set x1 [expr {[$box xMax] + $clearance}]
        set y1 [expr {[$box yMax] + $clearance}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
            [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
        set best ""
        foreach {distance point} $moves {
            if {$best eq "" || $distance < $best} {
                set best $distance
                lassign $point x y
            }
        }
    }
    return [list $x $y]
}

proc group_latency {pins} {
    estimate_parasitics -placement
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

foreach {name sinks clocks} $groups {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [outside_macros $x $y] x y

    set net [odb::dbNet_create [block] clknet_capture_$name]
    $net setSigType CLOCK
    foreach iterm $sinks {
        $iterm connect $net
    }

    # The input nets of the six nearest leaf buffers and the four nets above each are tried.
    set nearby {}
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] leaf_x leaf_y
        lappend nearby [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
    }
    set parents {}
    foreach pair [lrange [lsort -integer -index 0 $nearby] 0 5] {
        set driver [lindex $pair 1]
        for {set level 0} {$level < 5} {incr level} {
            set parent [[$driver findITerm A] getNet]
            if {$parent ni $parents} {
                lappend parents $parent
            }
            set output [$parent getFirstOutput]
            if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} break
            set driver [$output getInst]
        }
    }

    set best ""
    set buffer ""
    foreach size {8 16} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
        if {$buffer ne ""} {
            odb::dbInst_destroy $buffer
        }
        set buffer [odb::dbInst_create [block] $master clkbuf_capture_$name]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        foreach parent $parents {
            [$buffer findITerm A] connect $parent
            set latency [group_latency $clocks]
            [$buffer findITerm A] disconnect
            if {$best eq "" || abs($latency - $target) < abs($best - $target)} {
                set best $latency
                set choice [list $size $parent]
            }
        }
    }
    lassign $choice size parent
    odb::dbInst_destroy $buffer
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
    set buffer [odb::dbInst_create [block] $master clkbuf_capture_$name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $parent
    puts [format "%s: clkbuf_%d at (%.1f, %.1f) on %s, %d pins, latency %.3f ns" $name $size \
        [microns $x] [microns $y] [$parent getName] [llength $sinks] $best]
}
global_connect
detailed_placement

# The SDC is read once more, so that the port budgets count the capture leaves too.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corners 4_cts_before_repair

repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_cts

save_stage 4_cts 1
