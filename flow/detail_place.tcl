# Electrical repair and detailed placement

source [file join [file dirname [info script]] load.tcl]

load_stage 3_3_scan_stitch

# port buffers
# Timing-driven global placement repairs on its own and can take out a buffer that buffer_ports put behind a
# port: run 036 lost the one behind hit3_data[23], and the port met an a22o and the skid register directly.
# Each switching port whose net meets anything but one buffer or delay cell gets a buffer of its own beside its
# pin, as buffer_ports would give it. The clock ports, the inputs held by case analysis, the scan ports and the
# ports that meet nothing (the two low APB address bits and the unused write data bits) are left as they are.
proc port_buffer_missing {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        return 0
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] != 1} {
            return 1
        }
        set cell [[[lindex $iterms 0] getInst] getMaster]
    } else {
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
            return 1
        }
        set cell [[[lindex $iterms 0] getInst] getMaster]
    }
    return [expr {![regexp {__(buf|clkbuf|dlygate[0-9a-z]+|clkdlybuf[0-9a-z]+)_[0-9]+$} [$cell getName]]}]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || $name in $clock_ports} continue
    if {$name in {test_mode scan_en} || [string match scan_* $name]} continue
    if {[$bterm getIoType] ni {INPUT OUTPUT} || ![port_buffer_missing $bterm]} continue
    set safe [string map {\[ _ \] _} $name]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] port_buffer_$safe]
    set inner [odb::dbNet_create [block] port_net_$safe]
    # The port keeps its net, which carries its name, and the cells move to the new one. An output port moved
    # to a new net left its name on the inner net, and the sign-off, which joins a net to the port of its name,
    # read a loop through the buffer (run 037).
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set box [$bterm getBBox]
    set core [[block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer: $name met logic, buffer [$buffer getName] put beside its pin"
    incr port_buffers
}
puts "port buffers added: $port_buffers"

estimate_parasitics -placement
set held_port_nets [port_nets]
set_dont_touch $held_port_nets
repair_electrical

# tie cells
# Synthesis left one tie cell for the constant bits of all four queues' write registers, a net across the
# die that extraction read at 0.93 ns of slew. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# conb_1 beside some cells breaks the npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# setup repair
# The settings and counters of the register file cross the map column and queue column A, about 1,300 um,
# and a long wire of that kind misses by up to 0.9 ns with the buffers of electrical repair alone. A setup
# repair with ideal clocks sizes and buffers them now, 0.1 ns beyond the goal for the tree still to come,
# and leaves the logic as synthesis wrote it so that the netlist stays easy to prove equal.
# The scan_en tree that the stitch built by location is held as it is; the repair would merge its leaves
# into nets of more than 20 loads.
estimate_parasitics -placement
set scan_enable_nets [get_nets {scan_en scan_enable_*}]
set_dont_touch $scan_enable_nets
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
unset_dont_touch $scan_enable_nets
unset_dont_touch $held_port_nets
detailed_placement
check_placement -verbose

# timing at placement
estimate_parasitics -placement
set report [file join $report_dir 3_4_detail_place]
report_worst_slack -max -digits 3 > $report.slack.rpt
report_tns -digits 3 >> $report.slack.rpt
report_worst_slack -min -digits 3 >> $report.slack.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_design_area > $report.area.rpt

# The placement regions have done their work. Buffers of the clock tree and of later repair join no group,
# and the legalizer would push any that land in a region far out of it, so the regions go with the
# placement that later stages start from.
foreach group [[block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}

check_placement -verbose

save_stage 3_4_detail_place 1
