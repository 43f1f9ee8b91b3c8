# Repairs on a routed layout: detoured nets, and the slew, capacitance and setup of the extracted wires
#
# The procs read ::global_options and ::detail_options, the options of the caller's global and detailed routes.

# antennas
# Rerouted long nets can break the antenna rules again. One round of diodes and routing follows if the router's
# own cure leaves any, with room for each diode taken from the decaps beside the gates of the marked nets.
if {![info exists ::decaps_removed]} {
    set ::decaps_removed 0
}
proc repair_routed_antennas {report} {
    set path $::report_dir/$report
    if {[check_antennas -report_file $path] == 0} {
        return
    }
    set sinks {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            foreach iterm [[[block] findNet $name] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sinks [$iterm getInst]
                }
            }
        }
    }
    close $file
    set removed [clear_decaps $sinks]
    incr ::decaps_removed $removed
    puts "antennas: [llength $sinks] gates, $removed decaps taken out"
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route {*}$::detail_options
    check_antennas -report_file $path
}

# detours
# The global route sends some nets far round its congestion, and an incremental route reroutes untouched nets
# as well: in run 027's trials a net whose pins lie 50 um apart went round half the die, and a six-pin net of the
# frozen design took 2,203 um of wire for a 565 um box and broke the slew limit. A net of up to eight pins whose
# wire is over twice its bounding box and 100 um more is routed again as if capacity had no limit, and the
# detailed router fits it in where it lies.
proc reroute_detours {report} {
    set detoured {}
    set channel [open $::report_dir/$report w]
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {SIGNAL}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins [concat [$net getITerms] [$net getBTerms]]
        if {[llength $pins] < 2 || [llength $pins] > 8} continue
        set xs {}
        set ys {}
        foreach pin $pins {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set box_length [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set length [microns [$wire getLength]]
        if {$length > 2 * $box_length + 100} {
            lappend detoured $net
            puts $channel [format "%-40s wire %8.1f um, box %7.1f um" [$net getName] $length $box_length]
        }
    }
    close $channel
    puts "detours: [llength $detoured] nets"
    if {![llength $detoured]} {
        return 0
    }
    global_route -start_incremental {*}$::global_options
    foreach net $detoured {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental {*}$::global_options -infinite_cap
    detailed_route {*}$::detail_options
    return [llength $detoured]
}

# repairs on the extracted wires
# Global routing's estimate reads some nets under their extracted wires, so the routed layout is extracted at
# ss and repaired on those parasitics. The decaps come out for the repair and go back where their sites stay
# free, every cell that neither is new nor grew is locked while the legalizer places the rest, and the nets
# whose pins changed or moved are routed again.
proc extract_routed {rules report} {
    extract_parasitics -ext_model_file $rules
    write_spef $::run_dir/$report.spef
    read_spef -corner slow $::run_dir/$report.spef
}

# Runs the repair command on the extracted layout, then places and routes what it changed.
proc repair_routed {command} {
    set start [dict create]
    foreach inst [[block] getInsts] {
        dict set start $inst [list [$inst getLocation] [[$inst getMaster] getWidth]]
    }
    set start_pins [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    remove_fillers
    set saved [take_out_decaps]
    global_route -start_incremental {*}$::global_options
    uplevel #0 $command
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $inst]} continue
        if {[[$inst getMaster] getWidth] > [lindex [dict get $start $inst] 1]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [dict create]
    foreach inst [[block] getInsts] {
        if {[dict exists $start $inst] && [lindex [dict get $start $inst] 0] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched $net 1
            }
        }
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
        if {![dict exists $start_pins [$net getName]] || [dict get $start_pins [$net getName]] ne $pins} {
            dict set touched $net 1
        }
    }
    foreach net [dict keys $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "routed repair: [dict size $touched] nets routed again"
    global_route -end_incremental {*}$::global_options
    put_back_decaps $saved
    detailed_route {*}$::detail_options
}

# slew and capacitance: each net still over a limit is repaired. Returns the number of violations found.
proc repair_routed_electrical {rules report} {
    extract_routed $rules $report
    with_output_to_variable violations {report_check_types -max_slew -max_capacitance -violators}
    set channel [open $::report_dir/$report.rpt w]
    puts $channel $violations
    close $channel
    set count [regexp -all {VIOLATED} $violations]
    puts "routed repair: $count violations"
    # Extraction drops the router's patches, so a detailed route follows it even where nothing needs repair,
    # as in the ECO.
    if {!$count} {
        detailed_route {*}$::detail_options
        return 0
    }
    repair_routed {repair_electrical -slew_margin 10 -cap_margin 10}
    return $count
}

# setup: the kit-update ECO holds the frozen cells at their size and reads about 12% more wire capacitance,
# which took up to 0.57 ns from the map lookups from the east queues at 10 ns in run 038, more than the global
# route's repair keeps in hand. So the paths within the margin on the extracted wires are repaired, on their
# own cells alone, before the design is frozen.
proc repair_routed_setup {rules report margin} {
    extract_routed $rules $report
    report_corners ${report}_before
    repair_routed [list repair_timing -setup -setup_margin $margin -few_cells]
}

# The detailed route after a repair can slow a neighbouring net in turn, so the check and repair run again, up to
# three rounds, until one finds nothing over a limit. Returns the violations of the last round.
proc repair_routed_until_clean {rules report} {
    for {set round 1} {$round <= 3} {incr round} {
        set found [repair_routed_electrical $rules ${report}_$round]
        repair_routed_antennas ${report}_${round}_antennas.rpt
        if {!$found} {
            break
        }
    }
    return $found
}
