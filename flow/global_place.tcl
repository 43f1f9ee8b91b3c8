# Global placement, timing driven

source [file join [file dirname [info script]] load.tcl]

load_stage 3_1_scan_swap

# inputs
check_macros
check_supplies
check_constraints

# port buffers
# Every switching port meets a buffer and not logic. The clock ports are left to the tree, the inputs
# held by case analysis to their own nets, and scan_in to the scan stitch, which buffers it there.
buffer_ports -inputs -outputs

# placement groups
# The floorplan's regions are filled here, after the scan swap has made the flops anew. The APB region
# takes the cells of the bridge, the register file and the pclk reset synchroniser, and each wrapper's
# region the cells of its wrapper. A cell without a module name joins only if everything that it drives
# belongs there too (or is a macro), so that a gate shared with other logic, such as the distributor's
# write bus into all four queues, stays free.
set apb_modules {u_bridge u_regs u_pclk_reset}
module_owners

proc belongs {inst modules} {
    if {![info exists ::owner($inst)] || $::owner($inst) ni $modules} {
        return 0
    }
    if {[regexp {^u_[a-z_]+[0-9]*\.} [$inst getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {$other eq $inst || [[$other getMaster] isBlock]} continue
            if {![info exists ::owner($other)] || $::owner($other) ni $modules} {
                return 0
            }
        }
    }
    return 1
}

foreach region [[block] getRegions] {
    set name [$region getName]
    set group [odb::dbGroup_create $region $name]
    set modules [expr {$name eq "apb" ? $apb_modules : [list $name]}]
    set members 0
    foreach inst [[block] getInsts] {
        if {![$inst isFixed] && [belongs $inst $modules]} {
            $group addInst $inst
            incr members
        }
    }
    puts "group $name: $members cells"
}

# The placer reads the routing adjustments as room it must leave. With the heavier values that global
# routing takes (0.45, 0.35 and 0.1 on met1 to met3) it would swell the cells and pack the rest, so
# placement keeps a light 0.2 and does not ask for routability-driven placement.
set_global_routing_layer_adjustment met1-met4 0.2

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# stragglers
# The placer stops with a tenth of the cell area still in overfull bins, so a few cells of the bay's
# modules can end in the closed channels west of queue column A, where their readers pull them: the
# distributor's count of used buckets, read only by the register file, did. Each is moved to the centre of
# its drivers that lie outside, which brings a chain back from the end nearest the bay, and the
# incremental pass below settles them.
set queue_a_x [[[[block] findInst u_queue0.u_sram] getBBox] xMin]
set west_modules [concat $apb_modules u_map_lo u_map_hi]
set stragglers {}
foreach inst [[block] getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL" || ![info exists owner($inst)]} continue
    if {$owner($inst) in $west_modules} continue
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $queue_a_x} {
        dict set stragglers $inst 1
    }
}
set moved 0
while {[dict size $stragglers]} {
    set settled {}
    dict for {inst -} $stragglers {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach term [[$iterm getNet] getITerms] {
                set driver [$term getInst]
                if {![$term isOutputSignal] || [dict exists $stragglers $driver]} continue
                set box [$driver getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            lappend settled $inst
        }
    }
    if {![llength $settled]} break
    foreach inst $settled {
        dict unset stragglers $inst
        incr moved
    }
}
puts "stragglers: $moved moved back from west of queue column A, [dict size $stragglers] left"

# The floorplan placed the pins before any cell, in no useful order along each edge. They are placed again
# by the placed cells, and the cells settle around them, which takes the APB wires out of the long runs
# along the APB channel.
place_block_pins
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# The floorplan's partial and hard channel blockages only steer the global placer. The detailed placer
# would move every cell and tap out from under them, and repair needs the channels for the buffers of the
# nets that cross, so they go before the placement is saved. The soft blockages at the channel mouths stay.
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

save_stage 3_2_global_place
