# Libraries, saved stages and layer settings shared by every stage

set design $::env(DESIGN)
set run_dir $::env(RUN_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(LIB_SLOW)
    foreach lib $::env(SRAM_LIBS) {
        read_liberty $lib
    }
    avoid_cells
}

# cells kept out of repair
# and2_0 draws its npc shape so close to both cell edges that a neighbour breaks the npc.2 spacing
# (nine markers in the first routed layout), and the probe and low-power cells are not for logic.
proc avoid_cells {} {
    set_dont_use {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
}

# Signals stay on met1 to met4, since met5 carries the chip's straps.
proc set_layers {} {
    set ::env(MIN_ROUTING_LAYER) met1
    set ::env(MAX_ROUTING_LAYER) met4
    set ::env(MIN_CLK_ROUTING_LAYER) met3
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
}

# electrical repair with test_mode free
# The SDC holds test_mode at a constant, and the repair then leaves the slew of its nets alone, which the
# sign-off still checks in both modes. The test_mode tree spans the die (0.77 ns on one of its nets in run
# 025's first ECO, 0.75 allowed), so it is repaired with test_mode released and held again afterwards.
proc repair_electrical {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

# Nets between a port and the buffer behind it. Repair holds them while it works, so that no
# port loses that buffer (timing repair removed the one behind cluster_ready in runs 022 and 025). The
# buffer is found by its cell, because timing-driven placement can swap the one that buffer_ports put
# there (input*, output*) for one of its own (rebuffer*). Behind a test port only the first kind is held,
# so that scan_en into its tree and the scan ports' long wires to the chain ends stay free for repair.
proc port_nets {} {
    set nets {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} {
            if {[$bterm getName] in {test_mode scan_en} || [string match scan_* [$bterm getName]]} continue
            if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$buffer getMaster] getName]]} continue
        }
        lappend nets [$net getName]
    }
    return [get_nets $nets]
}

proc load_stage {stage} {
    read_libraries
    read_db $::run_dir/$stage.odb
    read_constraints
    set_layers
}

# block pins
# Hits enter from the north and clusters leave to the south, both spread over the bay alone, which lies
# between the two queue columns. clk and rst_n come in at the bay centre, the APB and its clock and reset
# from the west, the test ports from the east. Pins stand at least 3 um apart, so that the 136 hit pins
# spread over most of the bay.
proc place_block_pins {} {
    set queue_edges {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_queue* [$inst getName]]} {
            lappend queue_edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
        }
    }
    set queue_edges [lsort -real -unique $queue_edges]
    set bay_x0 [lindex $queue_edges 1]
    set bay_x1 [lindex $queue_edges 2]
    set pin_inset 10.0
    set bay_left [expr {$bay_x0 + $pin_inset}]
    set bay_right [expr {$bay_x1 - $pin_inset}]
    set bay_centre [expr {($bay_x0 + $bay_x1) / 2.0}]

    set hit_pins {}
    foreach link {0 1 2 3} {
        lappend hit_pins hit${link}_valid hit${link}_ready
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend hit_pins "hit${link}_data\[$bit\]"
        }
    }
    set cluster_pins {cluster_valid cluster_ready}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend cluster_pins "cluster_data\[$bit\]"
    }

    set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$bay_centre - 5}]-[expr {$bay_centre + 5}]
    set_io_pin_constraint -pin_names $hit_pins -region top:$bay_left-$bay_right
    set_io_pin_constraint -pin_names $cluster_pins -region bottom:$bay_left-$bay_right
    set_io_pin_constraint -pin_names {pclk presetn apb_*} -region left:*
    set_io_pin_constraint -pin_names {test_mode scan_en scan_in* scan_out*} -region right:*
    place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 3
}

# stage checks
# Each prints its faults as FAIL lines and stops the stage, so that a flaw found here never reaches
# placement unseen.
proc stop_on {kind faults} {
    foreach fault [lrange $faults 0 19] {
        puts "FAIL $kind: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] $kind faults"
    }
}

# Every warning while the SDC is read counts as an error, such as a port pattern that matches nothing or
# an exception whose list came out empty.
proc read_constraints {} {
    with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
    puts -nonewline $messages
    stop_on sdc [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*$} $messages]
}

# Every endpoint must be timed and every clock pin clocked. The scan inputs that the stitch has not reached
# yet are the one exception: they have no net before the stitch. A warning that lists no objects counts
# as a fault itself.
proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose}
    set faults {}
    set listed {}
    set heading ""
    foreach line [split $report "\n"] {
        if {[string match "Warning:*" $line]} {
            set heading [string trim [string range $line 8 end]]
            dict set listed $heading 0
            continue
        }
        set pin [string trim $line]
        if {$heading eq "" || $pin eq ""} continue
        dict incr listed $heading
        if {[regexp {^(.*)/SCD$} $pin -> name]} {
            set inst [[block] findInst $name]
            if {$inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} continue
        }
        lappend faults "$pin ($heading)"
    }
    dict for {heading count} $listed {
        if {$count == 0} {
            lappend faults $heading
        }
    }
    stop_on constraints $faults
}

# Macros must be placed and fixed, inside the core, on the manufacturing grid, clear of one another and of
# every row.
proc check_macros {} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [[block] getCoreArea]
    set faults {}
    set placed {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
            continue
        }
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
                || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach row [[block] getRows] {
            set row_box [$row getBBox]
            if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
                    && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
                lappend faults "$name lies over row [$row getName]"
                break
            }
        }
        lappend placed $inst
    }
    stop_on macros $faults
}

# Every supply pin of every cell and macro must be on a supply net, and each supply net must pass the grid
# check.
proc check_supplies {} {
    set faults {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName]} result] || !$result} {
            lappend faults "supply [$net getName] fails the grid check"
        }
    }
    stop_on supplies $faults
}

proc save_stage {stage {def 0}} {
    write_db $::run_dir/$stage.odb
    if {$def} {
        write_def $::run_dir/$stage.def
    }
}

# scan twins
# Each plain flop of sky130hd has a scan twin of the same drive, named with an s in front (dfrtp_1 and
# sdfrtp_1, edfxtp_1 and sedfxtp_1), which adds the pins SCD and SCE.
proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
        return ""
    }
    set twin "sky130_fd_sc_hd__s$base"
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        error "no scan twin $twin for $master_name"
    }
    return $twin
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# module owners
# Synthesis keeps the module path in the names of registers only. A cell without one is given the module
# of the nearest register that it feeds, searching back from every named register at once through the
# drivers of its inputs, since logic belongs with the register that takes its result: a comparator fed by
# a configuration register then goes with the row that it serves, and the first gate of a counter with
# the counter. Cells that feed no register (those that drive a macro or a port) take the module of the
# nearest named cell along any net of 40 pins or fewer.
proc module_owners {} {
    set frontier {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^(u_[a-z_]+[0-9]*)\.} [$inst getName] -> module]} {
            set ::owner($inst) $module
            lappend frontier $inst
        }
    }
    set named $frontier

    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach term [$net getITerms] {
                    if {![$term isOutputSignal]} continue
                    set driver [$term getInst]
                    if {[info exists ::owner($driver)] || [[$driver getMaster] isBlock]} continue
                    set ::owner($driver) $::owner($inst)
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }

    set frontier $named
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set terms [$net getITerms]
                if {[llength $terms] > 40} continue
                foreach other $terms {
                    set neighbour [$other getInst]
                    if {[info exists ::owner($neighbour)] || [[$neighbour getMaster] isBlock]} continue
                    set ::owner($neighbour) $::owner($inst)
                    lappend next $neighbour
                }
            }
        }
        set frontier $next
    }
}
