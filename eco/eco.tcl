# Kit update ECO on the frozen routed database

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow decap.tcl]
source [file join [file dirname [info script]] .. flow routed_repair.tcl]

set frozen_db $::env(FROZEN_DB)
set update_dir $::env(KIT_UPDATE_DIR)
set library sky130_fd_sc_hd

# frozen database, updated wire RC
read_corner_libraries
read_db $frozen_db
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layers
source $update_dir/layer_rc.tcl

set file [open $update_dir/banned_cells.txt]
set banned [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set_dont_use $banned

proc banned_count {} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $::banned} {
            incr count
        }
    }
    return $count
}
puts "banned instances in the frozen database: [banned_count]"

# snapshot of the frozen layout
# Kept to find, after the edits and repairs, the cells that are new or changed and the nets whose pins
# changed or moved.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

array set start_cell {}
foreach inst [[block] getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getWidth]]
}
array set start_net {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set start_net([$net getName]) [net_pins $net]
}

# frozen layout on the updated rules
set extract_options {}
if {$::env(ALLOW_CONGESTION)} {
    lappend extract_options -allow_connection_faults
}
foreach {corner rules} {slow max fast min} {
    extract_parasitics {*}$extract_options -ext_model_file $update_dir/rules.openrcx.sky130A.$rules.rcx
    write_spef $run_dir/eco_start_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/eco_start_$corner.spef
}
report_corners eco_1_start

# decaps
# With the decaps in the free sites the repair found no room near a new buffer and put it where a site was
# free, up to 400 um away, and the routes of its nets went round with it (run 027's trials). So the decaps
# come out with the fill before each round of repair, and each one whose sites are still free goes back to
# its own place before detailed routing, where the frozen layout's wires already make room for it.
remove_fillers
set frozen_decaps [take_out_decaps]
set global_options {}
if {$::env(ALLOW_CONGESTION)} {
    lappend global_options -allow_congestion
}
# The incremental route's own congestion passes rip up untouched nets round the mouth of queue column B's
# middle channel, and sent one there (50 um between its pins) round half the die. Three passes leave the
# rest of the overflow to the detailed router, which clears it where it lies.
set update_options {-congestion_iterations 3}
global_route -start_incremental {*}$global_options

# delay cells
# Each dlygate and dlymetal takes the allowed delay buffer nearest to it at the fast corner, which sets
# hold: clkdlybuf4s25 stands in for the short ones, clkdlybuf4s50 for dlygate4sd3 (301 ps for 360).
# Pins A and X match, so the master is swapped in place. The two allowed buffers are up to one site
# wider than dlygate4sd1 and sd2, so those may have to move.
set delay_swaps {
    dlygate4sd1_1 clkdlybuf4s25_1
    dlygate4sd2_1 clkdlybuf4s25_1
    dlygate4sd3_1 clkdlybuf4s50_1
    dlymetal6s2s_1 clkdlybuf4s25_1
    dlymetal6s4s_1 clkdlybuf4s25_1
    dlymetal6s6s_1 clkdlybuf4s25_1
}

# complex cells
# Each banned gate becomes an inner gate that takes all but D1, and an output gate that joins the inner
# result with D1. From the Liberty functions:
#   a2111o  = (A1&A2) | B1 | C1 | D1      = or2(a211o, D1)
#   a2111oi = !((A1&A2) | B1 | C1 | D1)   = nor2(a211o, D1)
#   o2111a  = (A1|A2) & B1 & C1 & D1      = and2(o211a, D1)
#   o2111ai = !((A1|A2) & B1 & C1 & D1)   = nand2(o211a, D1)
# The output gate keeps the banned instance's name, place and orientation, and the drive where the kit
# has it. It is narrower than the gate it replaces, so it stays where it is and only the inner gate is
# placed anew.
set splits {
    a2111o  {a211o or2 X}
    a2111oi {a211o nor2 Y}
    o2111a  {o211a and2 X}
    o2111ai {o211a nand2 Y}
}
proc master {name} {
    set master [[ord::get_db] findMaster ${::library}__$name]
    if {$master eq "NULL"} {
        error "no cell ${::library}__$name"
    }
    return $master
}

proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    return $nets
}

# Takes the old instance out and returns its name, place and pin nets.
proc take_out {inst} {
    set old [dict create name [$inst getName] location [$inst getLocation] orient [$inst getOrient] \
        nets [pin_nets $inst]]
    odb::dbInst_destroy $inst
    return $old
}

proc put_in {master name location orient connections} {
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

array set replaced {}
foreach inst [[block] getInsts] {
    set cell [string map [list ${library}__ ""] [[$inst getMaster] getName]]
    if {![regexp {^([a-z0-9]+)_([0-9]+)$} $cell -> family drive]} continue

    if {[dict exists $delay_swaps $cell]} {
        $inst swapMaster [master [dict get $delay_swaps $cell]]
        incr replaced($cell)
        continue
    }

    if {[dict exists $splits $family]} {
        lassign [dict get $splits $family] inner outer output
        # a2111oi_0 has no nor2 of its drive, and takes nor2_1
        set outer_cell ${outer}_$drive
        if {[[ord::get_db] findMaster ${library}__$outer_cell] eq "NULL"} {
            set outer_cell ${outer}_1
        }
        set old [take_out $inst]
        set name [dict get $old name]
        set nets [dict get $old nets]
        set middle [new_net eco_${name}_n]
        put_in [master ${inner}_1] eco_${name}_a [dict get $old location] [dict get $old orient] \
            [dict merge [dict filter $nets key A1 A2 B1 C1] [dict create X $middle]]
        put_in [master $outer_cell] $name [dict get $old location] [dict get $old orient] \
            [dict create A $middle B [dict get $nets D1] $output [dict get $nets $output]]
        incr replaced($cell)
        continue
    }

    # X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0), as three mux2 with the last on S1
    if {$family eq "mux4"} {
        set old [take_out $inst]
        set name [dict get $old name]
        set nets [dict get $old nets]
        set low [new_net eco_${name}_n0]
        set high [new_net eco_${name}_n1]
        put_in [master mux2_1] eco_${name}_a [dict get $old location] [dict get $old orient] \
            [dict create A0 [dict get $nets A0] A1 [dict get $nets A1] S [dict get $nets S0] X $low]
        put_in [master mux2_1] eco_${name}_b [dict get $old location] [dict get $old orient] \
            [dict create A0 [dict get $nets A2] A1 [dict get $nets A3] S [dict get $nets S0] X $high]
        put_in [master mux2_$drive] $name [dict get $old location] [dict get $old orient] \
            [dict create A0 $low A1 $high S [dict get $nets S1] X [dict get $nets X]]
        incr replaced($cell)
    }
}

puts "replaced instances:"
foreach cell [lsort [array names replaced]] {
    puts [format "  %-20s %5d" $cell $replaced($cell)]
}
set left [banned_count]
puts "banned instances left: $left"
if {$left} {
    error "$left banned instances have no replacement"
}
global_connect

# Cells that stood legally after the last legalization (at first, the cells of the frozen layout) go
# back to those places, and the ones no wider than they were are locked there, so that the legalizer
# moves only the cells that the ECO added and those that grew. A new size keeps a flipped cell's
# origin, which would shift its lower-left corner. Spares are fixed and never move.
array set legal_cell [array get start_cell]
set decaps_removed 0
proc legalize {} {
    set movers {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![info exists ::legal_cell($name)]} {
            lappend movers $inst
            continue
        }
        lassign $::legal_cell($name) master location orient width
        $inst setOrient $orient
        $inst setLocation {*}$location
        if {[[$inst getMaster] getWidth] > $width} {
            lappend movers $inst
        }
    }
    puts "legalize: [llength $movers] cells to place"

    set moving [dict create]
    foreach inst $movers {
        dict set moving $inst 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set before [dict create]
    foreach inst $movers {
        dict set before $inst [$inst getLocation]
    }

    # The legalizer takes a locked tie cell as a plain obstacle and may abut a grown cell to it, which breaks
    # the tie cell's padding. A blockage one site wide on each side of every locked tie cell holds the padding
    # while the other cells move.
    set site [[[lindex [[block] getRows] 0] getSite] getWidth]
    set guards {}
    foreach inst $locked {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        set box [$inst getBBox]
        lappend guards [odb::dbBlockage_create [block] [expr {[$box xMin] - $site}] [$box yMin] [$box xMin] [$box yMax]]
        lappend guards [odb::dbBlockage_create [block] [$box xMax] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]]
    }
    detailed_placement
    foreach guard $guards {
        odb::dbBlockage_destroy $guard
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set far 0
    set farthest 0
    dict for {inst location} $before {
        lassign $location x y
        lassign [$inst getLocation] new_x new_y
        set distance [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
        if {$distance > 20} {
            incr far
        }
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_name [$inst getName]
        }
    }
    if {$farthest > 0} {
        puts [format "legalize: %d cells moved over 20 um, %s farthest at %.1f um" $far $farthest_name $farthest]
    }

    array unset ::legal_cell
    foreach inst [[block] getInsts] {
        set ::legal_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [[$inst getMaster] getWidth]]
    }
}

# Lists the cells that differ from the frozen layout and takes the wires off every net whose pins
# changed or moved, since the router keeps a net's wires and old wires end at the old pins.
proc take_off_wires {report} {
    set added {}
    set resized {}
    set moved {}
    set touched {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![info exists ::start_cell($name)]} {
            lappend added "$name $master"
        } else {
            lassign $::start_cell($name) start_master location orient
            set here [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
            if {$master eq $start_master && $here} continue
            if {$master ne $start_master} {
                lappend resized "$name $start_master $master"
            }
            if {!$here} {
                lappend moved "$name $master from [lmap value $location {microns $value}] $orient"
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![info exists ::start_net($name)] || $::start_net($name) ne [net_pins $net]} {
            dict set touched $name 1
        }
    }

    set unwired 0
    foreach name [dict keys $touched] {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }

    set summary "cells added [llength $added], resized or swapped [llength $resized], moved [llength $moved],\
        nets touched [dict size $touched], wires taken off $unwired"
    puts $summary
    set channel [open $::report_dir/$report w]
    puts $channel $summary
    foreach {title rows} [list added $added "resized or swapped" $resized moved $moved] {
        puts $channel "\n$title"
        foreach row $rows {
            puts $channel "  $row"
        }
    }
    close $channel
}

# routes of the replacements
# The new nets are routed before the repair, so that it sees their wires.
legalize
take_off_wires eco_changes_replaced.rpt
global_route -end_incremental {*}$global_options {*}$update_options
estimate_parasitics -global_routing
report_corners eco_2_replaced

# repair
# Setup first, on the long nets that the added capacitance slows. Only cells on failing paths change,
# none of the frozen logic is moved or removed, and it is not rebuilt. The frozen cells are held
# at their size: an upsized cell finds no free site in place once its neighbours are locked, and moving it
# breaks the frozen placement, so the repair buffers instead. Slew and capacitance get the margin of the
# main flow, because the global-route estimate reads up to 6% under the extracted wires.
set held_cells {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![info exists start_cell($name)] || [string match decap_* $name]} continue
    if {[lindex $start_cell($name) 0] ne [[$inst getMaster] getName]} continue
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
puts "frozen cells held at their size: [llength $held_cells]"

global_route -start_incremental {*}$global_options
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_electrical -slew_margin 20 -cap_margin 20
repair_timing -setup -few_cells -skip_cell_moves -skip_buffer_removal -skip_remap

# Hold is padded with clkdlybuf4s25 and clkdlybuf4s50 alone. A dlygate4sd3_1 is worth about seven
# buf_1 at the fast corner, so hold repair would otherwise string chains of plain buffers.
set other_buffers [get_lib_cells [list ${library}__buf_* ${library}__bufbuf_* ${library}__clkbuf_* \
    ${library}__clkdlybuf4s15_* ${library}__clkdlybuf4s18_*]]
set_dont_use $other_buffers
repair_timing -hold -hold_margin 0.1 -skip_cell_moves
unset_dont_use $other_buffers
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

legalize
take_off_wires eco_changes.rpt
global_route -end_incremental {*}$global_options {*}$update_options
estimate_parasitics -global_routing
report_corners eco_3_global_route

# detailed routing of the touched nets
set kept_decaps [put_back_decaps $frozen_decaps]
set detail_options [list -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/eco_detail_route.drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne ""} {
    lappend detail_options -droute_time_limit $::env(ROUTE_TIME_LIMIT)
}
detailed_route {*}$detail_options

repair_routed_antennas eco_antennas.rpt
reroute_detours eco_detours.rpt

# repair on the routed wires
# The global-route estimate reads some long nets well under their extracted wires on the update's rules:
# a clkbuf_16 driving 1.5 mm of wire read 0.78 ns of slew extracted in run 023's ECO (0.75 allowed), and in
# run 038 the map lookup from the east queues read +0.69 ns at 10 ns on the estimate and -0.52 ns extracted,
# which the repair on the estimate could not see. So the routed layout is extracted at ss, each net still
# over a limit and each path that misses setup are repaired on those parasitics with the frozen cells held at
# their size again, by buffers alone, and the touched nets are routed once more.
extract_parasitics {*}$extract_options -ext_model_file $update_dir/rules.openrcx.sky130A.max.rcx
write_spef $run_dir/eco_routed_slow.spef
read_spef -corner slow $run_dir/eco_routed_slow.spef
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_routed.electrical.rpt
report_corners eco_4_routed
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
remove_fillers
set kept_decaps [take_out_decaps]
global_route -start_incremental {*}$global_options
repair_electrical -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -few_cells -skip_cell_moves -skip_buffer_removal -skip_remap
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
legalize
take_off_wires eco_changes_routed.rpt
global_route -end_incremental {*}$global_options {*}$update_options
set kept_decaps [put_back_decaps $kept_decaps]
detailed_route {*}$detail_options
repair_routed_antennas eco_antennas_routed.rpt
reroute_detours eco_detours_routed.rpt

# The last routing still left two pins over the slew limit in run 027's first sign-off, and one round of repair
# four others, so the layout is extracted and repaired until a round finds nothing over a limit, with the frozen
# cells held at their size.
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
repair_routed_until_clean $update_dir/rules.openrcx.sky130A.max.rcx eco_final_routed
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

set left 0
foreach inst [[block] getInsts] {
    if {[string match decap_* [$inst getName]]} {
        incr left
    }
}
set summary "decaps: [llength $frozen_decaps] in the frozen layout, $left left,\
    [expr {[llength $frozen_decaps] - $left}] taken out ($decaps_removed of them for diodes)"
set channel [open $report_dir/eco_decaps.rpt w]
puts $channel $summary
close $channel
puts $summary

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# final database
# Written ahead of extraction, which drops the router's patches.
save_stage 6_final 1
write_verilog $run_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $run_dir/6_final.lef

# parasitics on the updated rules
foreach {corner rules} {slow max typical nom fast min} {
    extract_parasitics {*}$extract_options -ext_model_file $update_dir/rules.openrcx.sky130A.$rules.rcx
    write_spef $run_dir/6_final_$corner.spef
}
read_spef -corner slow $run_dir/6_final_slow.spef
read_spef -corner fast $run_dir/6_final_fast.spef
report_corners 6_final
