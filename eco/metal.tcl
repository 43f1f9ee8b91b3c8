# Release 1.2: metal-only ECO on the kit-update layout
#
# Every chip select of the six SRAMs is ORed with test_mode in spare cells that the kit-update layout
# already holds, so only wires and vias from mcon to met4 change. No cell is added, removed, moved or
# resized, and the router's antenna cure uses metal bridges alone.

source [file join [file dirname [info script]] .. flow corners.tcl]

set update_dir $::env(KIT_UPDATE_DIR)
set plan_file $::env(SPARE_PLAN)
set slew_limit 0.675

# kit-update database, updated wire RC
read_corner_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layers
source $update_dir/layer_rc.tcl

# snapshot of the cells
proc cell_places {} {
    set places {}
    foreach inst [[block] getInsts] {
        lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $places]
}
set start_cells [cell_places]
puts "cells in the kit-update layout: [llength $start_cells]"

# Spares are marked don't-touch, so the mark is lifted while their pins move and set again after.
set held_cells {}
foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_cells $inst
        $inst setDoNotTouch 0
    }
}
set held_nets {}
foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
    }
}

# plan
# Each source is resolved on the start database, before any pin moves.
proc find_iterm {path} {
    set slash [string last / $path]
    set inst [[block] findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "plan: no instance for $path"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "plan: no pin $path"
    }
    return $iterm
}

set plan {}
set file [open $plan_file]
foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[llength $line] != 2} {
        error "plan: cannot read '$line'"
    }
    lappend plan $line
}
close $file

set connections {}
set touched {}
set test_mode_nets {}
foreach entry $plan {
    lassign $entry sink source
    set sink_iterm [find_iterm $sink]
    if {[string match old:* $source]} {
        set net [[find_iterm [string range $source 4 end]] getNet]
        if {$net eq "NULL"} {
            error "plan: $source has no net"
        }
    } else {
        set source_iterm [find_iterm $source]
        if {![$source_iterm isOutputSignal]} {
            error "plan: $source is no output"
        }
        set net [$source_iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] [string map {/ _} $source]]
            $source_iterm connect $net
        }
    }
    lappend connections [list $sink_iterm $net]
    if {![string match old:* $source]} {
        dict set test_mode_nets [$net getName] $net
    }
}
puts "plan: [llength $connections] pins"

# new connections
# The fill stays in place, since it is drawn on the base layers.
global_route -start_incremental
foreach connection $connections {
    lassign $connection iterm net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

# routing
# The test_mode nets run long in the channels, and met4 is the top signal layer, so an antenna fault on a
# met4 piece into a spare's input could be cured by no bridge and no diode. They stay on met1 to met3.
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_net_routing -layers met1-met3 [get_nets [dict keys $test_mode_nets]]
global_route -end_incremental -congestion_iterations 3
set detail_options [list -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
    -output_drc $report_dir/metal_detail_route.drc.rpt -verbose 1]
detailed_route {*}$detail_options

# The router must have left every cell as it was.
set end_cells [cell_places]
set faults {}
foreach cell $start_cells {
    dict set start_index [lindex $cell 0] $cell
}
foreach cell $end_cells {
    set name [lindex $cell 0]
    if {![dict exists $start_index $name]} {
        lappend faults "added $cell"
    } elseif {[dict get $start_index $name] ne $cell} {
        lappend faults "changed [dict get $start_index $name] to $cell"
    }
    dict unset start_index $name
}
foreach name [dict keys $start_index] {
    lappend faults "removed $name"
}
stop_on cells $faults
puts "cells: [llength $end_cells], none added, removed, moved or resized"

set antenna_count [check_antennas -report_file $report_dir/metal_antennas.rpt]
puts "antenna violations after routing: $antenna_count"

# final database
save_stage 6_final 1
write_verilog $run_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $run_dir/6_final.lef

# parasitics on the updated rules
foreach {corner rules} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $update_dir/rules.openrcx.sky130A.$rules.rcx
    write_spef $run_dir/6_final_$corner.spef
}
read_spef -corner slow $run_dir/6_final_slow.spef
read_spef -corner fast $run_dir/6_final_fast.spef
report_corners 6_final

# test_mode segments
# The slew of each segment is read at ss on the extracted wires with test_mode released, since the SDC
# holds it at a constant, and must stay 10% inside the specification's 0.75 ns.
unset_case_analysis [get_ports test_mode]
set channel [open $report_dir/metal_test_mode.rpt w]
puts $channel [format "%-36s %-30s %8s %7s %7s %7s %7s %5s %7s" net driver wire_um met1 met2 met3 met4 sinks slew_ns]
set faults {}
set total 0.0
set shape_iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach name [lsort [dict keys $test_mode_nets]] {
    set net [dict get $test_mode_nets $name]
    set driver ""
    set worst 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            continue
        }
        incr sinks
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set length [microns [[$net getWire] getLength]]
    set total [expr {$total + $length}]
    set on_layer {met1 0 met2 0 met3 0 met4 0}
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator next $wire_shape]} {
        if {[$wire_shape isVia]} continue
        dict incr on_layer [[$wire_shape getTechLayer] getName] [expr {max([$wire_shape getDX], [$wire_shape getDY])}]
    }
    set layer_lengths {}
    foreach layer {met1 met2 met3 met4} {
        lappend layer_lengths [microns [dict get $on_layer $layer]]
    }
    puts $channel [format "%-36s %-30s %8.1f %7.1f %7.1f %7.1f %7.1f %5d %7.3f" $name $driver $length \
        {*}$layer_lengths $sinks $worst]
    if {$worst > $slew_limit} {
        lappend faults "$name: [format %.3f $worst] ns"
    }
}
puts $channel [format "test_mode wire %.1f um in [dict size $test_mode_nets] nets" $total]
close $channel
set_case_analysis 0 [get_ports test_mode]
stop_on "test_mode slew over $slew_limit ns" $faults
