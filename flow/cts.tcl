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

# floorplan
# Macros are grouped into columns by their x extent, and the bay is the widest gap between two columns.
# Each column has three rows of taps: in the strip above its north macro, in the channel between its
# macros, and in the strip below its south macro. met1 to met4 are blocked over the macros, so a strip
# reached from the middle channel would cost a detour round the macro.
set core [[block] getCoreArea]
set columns {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set taps {}
set previous_east ""
set widest 0
foreach west [lsort -integer [dict keys $columns]] {
    set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [dict get $columns $west]]
    set south [[lindex $macros 0] getBBox]
    set north [[lindex $macros end] getBBox]
    set east [$south xMax]
    set name [regsub {\..*} [[lindex $macros 0] getName] ""]
    set x [expr {($west + $east) / 2}]
    dict set taps north $name [list $x [expr {([$north yMax] + [$core yMax]) / 2}]]
    dict set taps middle $name [list $x [expr {([$south yMax] + [$north yMin]) / 2}]]
    dict set taps south $name [list $x [expr {([$core yMin] + [$south yMin]) / 2}]]
    if {$previous_east ne "" && $west - $previous_east > $widest} {
        set widest [expr {$west - $previous_east}]
        set bay_x [expr {($west + $previous_east) / 2}]
        set bay_rows [list north [lindex [dict get $taps north $name] 1] \
            middle [lindex [dict get $taps middle $name] 1] south [lindex [dict get $taps south $name] 1]]
    }
    set previous_east $east
}

# sinks of clk
# The SRAM port gates are off clk already. The other clock gates go on a net of their own, fed from the hub
# a stage above the registers' taps, since each adds its own delay and a tree to its registers.
set clk_net [[[block] findBTerm clk] getNet]
set register_pins {}
set gate_pins {}
foreach iterm [$clk_net getITerms] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}

# trunk
# The root stands at the clk port and drives the hub in the middle of the bay. The hub drives a row hub
# for each row of taps, and each row hub drives one buffer for each column and the bay, which carries the
# clock along the row to that column's tap. Every tap thus lies four buffers below the port, and the
# branches are balanced once their trees stand.
proc trunk_buffer {name x y input {master sky130_fd_sc_hd__clkbuf_16}} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::trunk_cells $name
    return $output
}

set trunk_cells {}
set port_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
foreach iterm [$clk_net getITerms] {
    $iterm disconnect
}
set root_net [trunk_buffer clk_trunk_root [$port_box xMin] [expr {[$core yMax] - [dbu 10]}] $clk_net]
set hub_net [trunk_buffer clk_trunk_hub $bay_x [dict get $bay_rows middle] $root_net]

set tap_nets {}
dict for {row row_y} $bay_rows {
    set row_net [trunk_buffer clk_trunk_$row $bay_x $row_y $hub_net]
    dict set taps $row bay [list $bay_x $row_y]
    dict for {name point} [dict get $taps $row] {
        lappend tap_nets [trunk_buffer clk_tap_${row}_$name $bay_x $row_y $row_net] $point
    }
}

# Each register pin goes to the nearest tap.
foreach iterm $register_pins {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach {net point} $tap_nets {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    $iterm connect $nearest
}

# gate feed
# It hangs on the hub, at the middle of its gates, so that gated and free registers of the bay share the
# root and the hub, and the derates cost less on the paths between them. The gates are taken at the
# strongest drive, since behind sdlclkp_1 the builder made three to five levels for a hundred registers.
set gated_nets {}
if {[llength $gate_pins]} {
    set sum_x 0
    set sum_y 0
    foreach iterm $gate_pins {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
    set count [llength $gate_pins]
    set gate_net [trunk_buffer clk_trunk_gates [expr {$sum_x / $count}] [expr {$sum_y / $count}] $hub_net]

    # Gates within one 100 um square share a clkbuf_16 on the feed. The builder's tree on the feed put two
    # levels above each gate; a square holds 16 gates at most here, some 60 fF of clock pins.
    set square [dbu 100]
    set groups {}
    foreach iterm $gate_pins {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] $iterm
    }
    set group 0
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set group_net [trunk_buffer clk_trunk_gates_[incr group] [expr {$sum_x / $count}] \
            [expr {$sum_y / $count}] $gate_net]
        foreach iterm $members {
            $iterm connect $group_net
        }
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# trees below the taps
# Leaves are sized by the slew at the clock pins, not by a span. The builder aims at 0.19 ns at ss, which
# reads about 0.13 ns at tt, so that the eco variant keeps the 150 ps at tt on the kit update's rules
# without a resized clock cell; the libraries' own aim of 0.16 ns made clkbuf_16 leaves of a dozen
# registers. Nets behind the gates get a tree only if listed.
set build_nets [list [[[block] findBTerm pclk] getNet] {*}$gated_nets]
foreach {net point} $tap_nets {
    lappend build_nets $net
}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -clk_nets [get_nets [lmap net $build_nets {$net getName}]] -max_slew 0.19 -max_sink_slew 0.24

# balance of the branches
# The builder balances each tap net and each gated net on its own, so their latencies differ by up to a
# nanosecond at ss. A branch that ends well ahead of the latest gets a delay cell above it, at its first
# load, and the branches are timed again. At ss clkdlybuf4s50 gives about 0.75 ns, clkdlybuf4s25 about
# 0.43 ns and clkbuf_4 about 0.2 ns, so that most branches need one cell and none a long chain. Each is
# taken no longer than the gap, since a branch pushed past the latest would move the target.
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__clk(dly)?buf} [[$inst getMaster] getName]]} {
            lappend sinks {*}[branch_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc delay_branch {name loads master} {
    set net [[lindex $loads 0] getNet]
    foreach load $loads {
        $load disconnect
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set output [trunk_buffer $name $x $y $net $master]
    foreach load $loads {
        $load connect $output
    }
}

set branches {}
foreach {net point} $tap_nets {
    dict set branches [$net getName] [branch_sinks $net]
}
foreach net $gated_nets {
    dict set branches [$net getName] [branch_sinks $net]
}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set latest 0.0
    dict for {name sinks} $branches {
        set arrival [tcl::mathfunc::max {*}[lmap pin $sinks {get_property [get_pins $pin] arrival_max_rise}]]
        dict set arrivals $name $arrival
        set latest [expr {max($latest, $arrival)}]
    }
    set delayed 0
    dict for {name arrival} $arrivals {
        set gap [expr {$latest - $arrival}]
        if {$gap < 0.2} continue
        set master sky130_fd_sc_hd__clkbuf_4
        if {$gap > 0.8} {
            set master sky130_fd_sc_hd__clkdlybuf4s50_1
        } elseif {$gap > 0.45} {
            set master sky130_fd_sc_hd__clkdlybuf4s25_1
        }
        set loads {}
        foreach iterm [[[block] findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match *dlclkp* [[$inst getMaster] getName]]} {
                set loads [list [$inst findITerm CLK]]
                break
            }
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        delay_branch clk_delay_${round}_[incr delayed] $loads $master
    }
    puts [format "balance round %d: latest branch %.3f ns, %d branches delayed" $round $latest $delayed]
    if {!$delayed} break
}

# leaves for the macros
# A leaf of the tree qualifies if a chain of buffers alone leads back to the clk port, with no clock gate
# on the way. Hung on the leaf itself, the macro's large clock pin slowed that leaf's registers to 159 ps
# of slew at tt (150 ps allowed).
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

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

# Each gate stands beside its macro pin and is taken at the strongest drive, so that its output holds the
# 150 ps at tt with margin (sdlclkp_2 reached 0.18 ns at tt where the legalizer had to put it 100 um from
# the pin). Its clock comes from a clkbuf_8 beside the nearest leaf, so the gate's clock pin has a clean
# edge however far the pin lies (fed straight from the tree, it saw 0.27 ns at tt). The clkbuf_8 takes
# the net one level above the leaf's own where the builder made that net, so that buffer and gate
# together add about what that level and the leaf take, and the macro sees about a leaf's latency.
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
    set name clk_macro_[regsub {\..*} [[$iterm getInst] getName] ""]_[[$iterm getMTerm] getName]
    set source [[$nearest findITerm A] getNet]
    set above [[[driver_of $source] findITerm A] getNet]
    if {[string match clkbuf_* [[driver_of $above] getName]]} {
        set source $above
    }
    set feed [trunk_buffer $name {*}[$nearest getLocation] $source sky130_fd_sc_hd__clkbuf_8]
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    [$gate findITerm CLK] connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "%s/%s: gate %s on %s, nearest leaf %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$gate getName] [$feed getName] [microns $best]]
}
set_dont_touch [get_cells $trunk_cells]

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
