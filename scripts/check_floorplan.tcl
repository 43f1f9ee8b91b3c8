# Floorplan and scan check: utilization, keep-outs, pin sides, macro orientations, chains and layers

set check_dir [file dirname [info script]]
source [file join $check_dir .. flow load.tcl]

if {[string match *.odb $::env(STAGE)]} {
    read_libraries
    read_db $::env(STAGE)
    read_sdc $::env(SDC_FILE)
    set_layers
} else {
    load_stage $::env(STAGE)
}
set ::stage_loaded [file rootname [file tail $::env(STAGE)]]
source [file join $check_dir utilization.tcl]

set failures 0
proc fail {kind message} {
    puts "FAIL $kind: $message"
    incr ::failures
}
proc pass {kind message} {
    puts "pass $kind: $message"
}

set target $::env(CORE_UTILIZATION)
set placed [expr {![string match 2_* $::stage_loaded] && ![string match 3_1_* $::stage_loaded]}]
# Global placement leaves cells where the legalizer has yet to move them, so halos hold for cells only from
# detailed placement on.
set legal [expr {$placed && ![string match 3_2_* $::stage_loaded]}]

# utilization
# Before placement the cells with taps must start at the target within a point. Once placed, repair and
# the scan_en tree may add up to ten points. The logic bay must then stay at 75% or less, the density at
# which it still routes, and the channels of the map column and those beside it, which hold only the
# wrappers' registers and the buffers of the nets that cross them, at 20% or less.
# From global route on, the layout holds decaps in nearly every free site, so its utilization is not judged.
set routed [expr {[string match 5_* $::stage_loaded] || [string match 6_* $::stage_loaded]}]
if {$placed} {
    set least $target
    set most [expr {$target + 10.0}]
} else {
    set least [expr {$target - 1.0}]
    set most [expr {$target + 1.0}]
}
if {$routed} {
    puts [format "skip utilization: %.2f%% with decaps and fill, judged from the floorplan to detailed placement" \
        $utilization]
} elseif {$utilization < $least || $utilization > $most} {
    fail utilization [format "%.2f%% outside %.1f to %.1f%%" $utilization $least $most]
} else {
    pass utilization [format "%.2f%%" $utilization]
}
if {$placed && !$routed} {
    set bay [lindex [dict get $density bay] 2]
    if {$bay > 75.0} {
        fail utilization [format "bay density %.1f%% over 75%%" $bay]
    } else {
        pass utilization [format "bay density %.1f%%" $bay]
    }
    foreach region {map_south map_middle map_north column_channel east_channel} {
        set channel [lindex [dict get $density $region] 2]
        if {$channel > 20.0} {
            fail utilization [format "%s density %.1f%% over 20%%" $region $channel]
        }
    }
    pass utilization "closed channels checked"
}

# macro columns and orientations
set expected {
    u_map_lo R0 map south
    u_map_hi MX map north
    u_queue0 R0 queue_a south
    u_queue1 MX queue_a north
    u_queue2 MY queue_b south
    u_queue3 R180 queue_b north
}
foreach {path orient column side} $expected {
    set inst [macro_named $path]
    set macro_box($path) [inst_box $inst]
    if {[$inst getOrient] ne $orient} {
        fail orientation "$path is [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail orientation "$path is [$inst getPlacementStatus], not fixed"
    }
    lassign $macro_box($path) x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        fail orientation "$path lies outside the core"
    }
}
foreach {south north} {u_map_lo u_map_hi u_queue0 u_queue1 u_queue2 u_queue3} {
    if {[lindex $macro_box($south) 0] != [lindex $macro_box($north) 0]} {
        fail orientation "$south and $north are not one column"
    }
    if {[lindex $macro_box($south) 3] >= [lindex $macro_box($north) 1]} {
        fail orientation "$south is not south of $north"
    }
}
if {!([lindex $macro_box(u_map_lo) 2] < [lindex $macro_box(u_queue0) 0] && [lindex $macro_box(u_queue0) 2] < [lindex $macro_box(u_queue2) 0])} {
    fail orientation "columns are not map, queue A, queue B from west to east"
}
pass orientation "[llength $macros] macros checked"

# keep-outs
# No row may come within the 2 um halo of a macro, no cell may overlap one, and each middle channel keeps a
# soft blockage at both mouths.
set halo 2.0
set tolerance 0.01
foreach inst $macros {
    lassign [inst_box $inst] x0 y0 x1 y1
    set grown [list [expr {$x0 - $halo + $tolerance}] [expr {$y0 - $halo + $tolerance}] \
        [expr {$x1 + $halo - $tolerance}] [expr {$y1 + $halo - $tolerance}]]
    foreach row [[block] getRows] {
        set row_box [$row getBBox]
        set row_area [overlap $grown [list [microns [$row_box xMin]] [microns [$row_box yMin]] \
            [microns [$row_box xMax]] [microns [$row_box yMax]]]]
        if {$row_area > 0} {
            fail keepout "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
    foreach cell [expr {$legal ? $cells : {}}] {
        if {[$cell isPlaced] && [overlap $grown [inst_box $cell]] > 0} {
            fail keepout "[$cell getName] lies in the halo of [$inst getName]"
            break
        }
    }
}
foreach column {map queue_a queue_b} {
    lassign [dict get $regions ${column}_middle] x0 y0 x1 y1
    foreach mouth [list [list $x0 $y0 [expr {$x0 + 20}] $y1] [list [expr {$x1 - 20}] $y0 $x1 $y1]] {
        set found 0
        foreach blockage [[block] getBlockages] {
            set bbox [$blockage getBBox]
            set blocked [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
            if {[$blockage isSoft] && [overlap $blocked $mouth] >= 0.9 * [box_area {*}$mouth]} {
                set found 1
            }
        }
        if {!$found} {
            fail keepout [format "no soft blockage at the mouth %.1f to %.1f of the $column middle channel" \
                [lindex $mouth 0] [lindex $mouth 2]]
        }
    }
}
pass keepout "halos, rows and channel mouths checked"

# spare cells
# The spares go in at global route, after the last repair, so the tree builder and the repairs see the
# placement without them. From then on every group of the specification's spare table must stand complete
# and fixed, every input on its own tie cell and every output open, and each macro face group within 30 um
# of its chip select.
set spare_contents {conb_1 1 inv_2 2 nand2_2 2 nor2_2 2 and2_2 2 or2_2 2 mux2_2 1 buf_2 1 buf_4 1}
set spare_groups {
    spare_map_lo_p0 spare_map_lo_p1 spare_map_hi_p0 spare_map_hi_p1
    spare_queue0_p0 spare_queue0_p1 spare_queue1_p0 spare_queue1_p1
    spare_queue2_p0 spare_queue2_p1 spare_queue3_p0 spare_queue3_p1
    spare_grid_apb_south spare_grid_apb_middle spare_grid_apb_north spare_grid_map_middle
    spare_grid_column_south spare_grid_column_middle spare_grid_column_north spare_grid_queue_a_middle
    spare_grid_bay_middle spare_grid_queue_b_middle
    spare_grid_east_south spare_grid_east_middle spare_grid_east_north
}
set spare_reach 30.0
set spared [expr {[string match 5_* $::stage_loaded] || [string match 6_* $::stage_loaded]}]

if {!$spared} {
    set early 0
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr early
        }
    }
    if {$early} {
        fail spares "$early spare cells stand before global route"
    } else {
        pass spares "none before global route"
    }
}

if {$spared} {
    set members [dict create]
    set spare_count 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set group ""
        foreach candidate $spare_groups {
            if {[string match ${candidate}_* $name] && [string length $candidate] > [string length $group]} {
                set group $candidate
            }
        }
        if {$group eq ""} {
            fail spares "$name belongs to no group of the table"
            continue
        }
        dict lappend members $group $inst
        incr spare_count
    }
    foreach group $spare_groups {
        if {![dict exists $members $group]} {
            fail spares "group $group is missing"
            continue
        }
        set found [dict create]
        set box {}
        foreach inst [dict get $members $group] {
            set name [$inst getName]
            dict incr found [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                fail spares "[$inst getName] is [$inst getPlacementStatus], not fixed"
            }
            lassign [inst_box $inst] x0 y0 x1 y1
            set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]] : [list $x0 $y0 $x1 $y1]}]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    set tied 0
                    if {$net ne "NULL"} {
                        foreach driver [$net getITerms] {
                            if {[$driver isOutputSignal] && [string match ${group}_* [[$driver getInst] getName]] &&
                                [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                                set tied 1
                            }
                        }
                    }
                    if {!$tied} {
                        fail spares "[$inst getName]/$pin is not tied to its group's tie cell"
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL" &&
                        ![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
                    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                        fail spares "$name/$pin drives [$net getName]"
                    }
                }
            }
        }
        dict for {cell count} $spare_contents {
            set have [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
            if {$have != $count} {
                fail spares "group $group has $have $cell, not $count"
            }
        }
        if {[regexp {^spare_(map_lo|map_hi|queue[0-3])_p([01])$} $group -> macro port]} {
            set pins [expr {$port ? {csb1} : {csb0 web0}}]
            foreach pin $pins {
                set iterm [[macro_named u_$macro] findITerm $pin]
                set pin_box [$iterm getBBox]
                set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
                set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
                lassign $box x0 y0 x1 y1
                set distance [expr {hypot(max(0.0, $x0 - $pin_x, $pin_x - $x1), max(0.0, $y0 - $pin_y, $pin_y - $y1))}]
                if {$distance > $spare_reach} {
                    fail spares [format "group %s lies %.1f um from u_%s/%s" $group $distance $macro $pin]
                }
            }
        }
    }
    set logic_cells 0
    foreach inst $cells {
        if {![string match spare_* [$inst getName]] && ![string match decap_* [$inst getName]] &&
                ![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
            incr logic_cells
        }
    }
    pass spares [format "%d groups, %d cells, %.2f%% of the %d other cells less taps and decaps" \
        [dict size $members] $spare_count [expr {100.0 * $spare_count / $logic_cells}] $logic_cells]
}

# pin sides
set die [[block] getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
lassign [dict get $regions bay] bay_x0 - bay_x1 -
set bay_centre [expr {($bay_x0 + $bay_x1) / 2.0}]
set sides {
    hit* top bay
    cluster* bottom bay
    clk top centre
    rst_n top centre
    apb_* left any
    pclk left any
    presetn left any
    test_mode right any
    scan_en right any
    scan_in* right any
    scan_out* right any
}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {pattern side span} $sides {
        if {[string match $pattern $name]} {
            set rule [list $side $span]
            break
        }
    }
    if {$rule eq ""} {
        fail pins "$name has no side"
        continue
    }
    lassign $rule side span
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail pins "$name is not placed"
        continue
    }
    set pin_box [[lindex $pins 0] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    lassign $die_box dx0 dy0 dx1 dy1
    set gaps [list left [expr {$x - $dx0}] right [expr {$dx1 - $x}] bottom [expr {$y - $dy0}] top [expr {$dy1 - $y}]]
    set found left
    foreach {edge gap} $gaps {
        if {$gap < [dict get $gaps $found]} {
            set found $edge
        }
    }
    if {$found ne $side} {
        fail pins "$name is on the $found edge, not $side"
    } elseif {$span eq "bay" && ($x < $bay_x0 || $x > $bay_x1)} {
        fail pins [format "%s at x %.1f is outside the bay %.1f to %.1f" $name $x $bay_x0 $bay_x1]
    } elseif {$span eq "centre" && abs($x - $bay_centre) > 10.0} {
        fail pins [format "%s at x %.1f is not at the bay centre %.1f" $name $x $bay_centre]
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {met1 met2 met3 met4}} {
                fail layers "$name has a pin on $layer"
            }
        }
    }
}
pass pins "[llength [[block] getBTerms]] ports checked"

# layers
# Signals stay on met1 to met4: no signal wire on met5, and the supplies have their block pins on met5.
set shape_iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set layers {}
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
        }
        if {"met5" ni $layers} {
            fail layers "supply [$net getName] has no block pin on met5"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shape_iterator begin $wire
        while {[$shape_iterator next $wire_shape]} {
            if {![$wire_shape isVia] && [[$wire_shape getTechLayer] getName] eq "met5"} {
                fail layers "signal [$net getName] is routed on met5"
                break
            }
        }
    }
}
pass layers "signal and supply layers checked"

# scan chains
# Each chain is traced from scan_in through SCD and Q to scan_out. Chains 0 to 7 hold clk flops only, with
# lengths within one of each other, chain 8 the pclk flops, and every scan flop is on exactly one chain.
# No chain ends on a synchroniser's first stage, and scan_en reaches every SCE through buffers only,
# none with more than 20 loads.
if {$::env(CHECK_CHAINS)} {
    proc driver_inst {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return ""
    }
    proc clock_port {net} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst [driver_inst $net]
        if {$inst eq ""} {
            return ""
        }
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_port [$input getNet]]
            }
        }
        return ""
    }
    # Repair may put buffers or inverter pairs into scan nets: these are followed, counting inversions.
    proc repeater_output {inst} {
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__((clk)?buf|bufbuf)_} $master]} {
            return [list [$inst findITerm X] 0]
        }
        if {[regexp {^sky130_fd_sc_hd__((clk)?inv(lp)?|bufinv)_} $master]} {
            return [list [$inst findITerm Y] 1]
        }
        return {}
    }

    # the flop whose SCD a net reaches, and whether it arrives inverted
    proc scan_load {net {inverted 0}} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list $inst $inverted]
            }
            set repeater [repeater_output $inst]
            if {[llength $repeater]} {
                lassign $repeater output flip
                set found [scan_load [$output getNet] [expr {$inverted ^ $flip}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
        return {}
    }

    # the flop that drives a net, behind any repeaters
    proc source_flop {net} {
        set inst [driver_inst $net]
        while {$inst ne "" && [llength [repeater_output $inst]]} {
            set inst [driver_inst [[$inst findITerm A] getNet]]
        }
        return $inst
    }

    proc is_scan_flop {inst} {
        return [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]
    }

    set scan_flops {}
    foreach inst [[block] getInsts] {
        if {[is_scan_flop $inst]} {
            dict set scan_flops [$inst getName] 0
        }
    }
    set lengths {}
    for {set chain 0} {$chain <= 8} {incr chain} {
        set want [expr {$chain < 8 ? "clk" : "pclk"}]
        set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {1} {
            lassign [scan_load $net] next inverted
            if {$next eq ""} break
            if {$inverted} {
                fail chains "chain $chain reaches [$next getName] inverted"
            }
            set name [$next getName]
            if {[dict get $scan_flops $name]} {
                fail chains "$name is on chain $chain twice or on two chains"
                break
            }
            dict set scan_flops $name 1
            set clock [clock_port [[$next findITerm CLK] getNet]]
            if {$clock ne $want} {
                fail chains "chain $chain holds $name on $clock"
            }
            incr length
            set last $next
            set net [[$next findITerm Q] getNet]
            if {$net eq "NULL"} break
        }
        lappend lengths $length
        set out [[[block] findBTerm "scan_out\[$chain\]"] getNet]
        set tail [source_flop $out]
        if {$last eq "" || $tail ne $last} {
            fail chains "chain $chain does not reach scan_out\[$chain\]"
        } else {
            set d_net [[$last findITerm D] getNet]
            set source [expr {$d_net eq "NULL" ? "" : [driver_inst $d_net]}]
            if {$source ne "" && ([string match sky130_fd_sc_hd__conb_* [[$source getMaster] getName]] ||
                    ([is_scan_flop $source] && [clock_port [[$source findITerm CLK] getNet]] ne $want))} {
                fail chains "chain $chain ends on the synchroniser first stage [$last getName]"
            }
        }
    }
    set core_lengths [lrange $lengths 0 7]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        fail chains "chains 0 to 7 are unbalanced: $core_lengths"
    }
    set missing [dict keys [dict filter $scan_flops value 0]]
    if {[llength $missing]} {
        fail chains "[llength $missing] scan flops on no chain, such as [lindex $missing 0]"
    }

    set scan_enable [[[block] findBTerm scan_en] getNet]
    set frontier [list $scan_enable 0]
    set enables 0
    while {[llength $frontier]} {
        set frontier [lassign $frontier net inverted]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set repeater [repeater_output $inst]
            if {$pin eq "SCE"} {
                incr enables
                if {$inverted} {
                    fail chains "scan_en reaches [$inst getName]/SCE inverted"
                }
            } elseif {[llength $repeater]} {
                lassign $repeater output flip
                lappend frontier [$output getNet] [expr {$inverted ^ $flip}]
            } else {
                fail chains "scan_en reaches [$inst getName]/$pin"
            }
        }
        if {$loads > 20} {
            fail chains "scan_en net [$net getName] has $loads loads"
        }
    }
    set gates 0
    foreach inst [[block] getInsts] {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            incr gates
        }
    }
    if {$enables != [dict size $scan_flops] + $gates} {
        fail chains "scan_en reaches $enables enables of [expr {[dict size $scan_flops] + $gates}]"
    }
    pass chains "lengths $lengths, $enables enables"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
