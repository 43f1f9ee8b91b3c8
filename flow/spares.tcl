# Spare cell groups, placed into the legal placement and fixed there
#
# Each group is one tie cell and the gates of spare_contents, all inputs on the tie cell's LO output and
# every output open. A group stands at each SRAM's port-0 face (csb0, web0) and port-1 face (csb1), and
# on a grid over the channels and the bay. There are no spare flops: one off the chains fails the scan
# checks, and one with a tied clock is an unclocked register.

set spare_contents {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 and2_2 and2_2 or2_2 or2_2 mux2_2 buf_2 buf_4}
set spare_macros {u_map_lo map_lo u_map_hi map_hi u_queue0 queue0 u_queue1 queue1 u_queue2 queue2 u_queue3 queue3}
set spare_rows 2
# the floorplan's 2 um halo and a micron more
set spare_gap 3.0

proc spare_master {cell} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
        error "no cell sky130_fd_sc_hd__$cell"
    }
    return $master
}

proc spare_inst_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Makes a group whose cells fill two rows from x on the side given (1 builds eastwards, -1 westwards), and
# from y upwards (rise 1) or downwards (rise -1).
proc spare_group {name x y direction rise} {
    set tie [odb::dbInst_create [block] [spare_master conb_1] ${name}_tie]
    set low [odb::dbNet_create [block] ${name}_lo]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    set index 0
    foreach cell $::spare_contents {
        set inst [odb::dbInst_create [block] [spare_master $cell] ${name}_[regsub {_[0-9]+$} $cell ""]_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend cells $inst
        incr index
    }

    set row_height [microns [[spare_master inv_2] getHeight]]
    set width 0
    foreach inst $cells {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    set row_width [expr {$width / $::spare_rows}]
    set row 0
    set offset 0.0
    foreach inst $cells {
        set cell_width [microns [[$inst getMaster] getWidth]]
        if {$offset + $cell_width > $row_width + 0.5 && $row < $::spare_rows - 1} {
            incr row
            set offset 0.0
        }
        set cell_x [expr {$direction > 0 ? $x + $offset : $x - $offset - $cell_width}]
        set cell_y [expr {$rise > 0 ? $y + $row * $row_height : $y - ($row + 1) * $row_height}]
        $inst setLocation [dbu $cell_x] [dbu $cell_y]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $cell_width}]
    }
    return $cells
}

# group places
# A macro face group starts just outside the halo, level with the face's chip select, and grows towards
# the macro's middle, away from the middle channel's mouth, where the read buses leave the column.
set spare_places {}
foreach {path name} $spare_macros {
    set macro ""
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
            set macro $inst
        }
    }
    lassign [spare_inst_box $macro] x0 y0 x1 y1
    foreach {port pin} {p0 csb0 p1 csb1} {
        set box [[$macro findITerm $pin] getBBox]
        set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set rise [expr {$pin_y < ($y0 + $y1) / 2 ? 1 : -1}]
        if {$pin_x - $x0 < $x1 - $pin_x} {
            lappend spare_places spare_${name}_$port [expr {$x0 - $spare_gap}] $pin_y -1 $rise
        } else {
            lappend spare_places spare_${name}_$port [expr {$x1 + $spare_gap}] $pin_y 1 $rise
        }
    }
}

# The grid's columns are the middles of the APB channel, the map column, the column channel, the bay and
# the east channel, and the far ends of the queue columns' middle channels, 60 um in from the column's
# outer side, since their ends towards the bay take the bay's spill. Its rows are the middles of the
# core's thirds. Points on a macro are left out, and so are the bay's south and north, since the bay stood
# at 74.8% after placement against the floorplan check's 75%.
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
lassign [spare_inst_box [[block] findInst u_map_lo.u_sram]] map_x0 - map_x1
lassign [spare_inst_box [[block] findInst u_queue0.u_sram]] queue_a_x0 - queue_a_x1
lassign [spare_inst_box [[block] findInst u_queue2.u_sram]] queue_b_x0 - queue_b_x1
set grid_columns [list apb [expr {($core_x0 + $map_x0) / 2}] map [expr {($map_x0 + $map_x1) / 2}] \
    column [expr {($map_x1 + $queue_a_x0) / 2}] queue_a [expr {$queue_a_x0 + 60}] \
    bay [expr {($queue_a_x1 + $queue_b_x0) / 2}] queue_b [expr {$queue_b_x1 - 60}] \
    east [expr {($queue_b_x1 + $core_x1) / 2}]]
set third [expr {($core_y1 - $core_y0) / 3}]
set grid_rows [list south [expr {$core_y0 + $third / 2}] middle [expr {$core_y0 + 1.5 * $third}] \
    north [expr {$core_y0 + 2.5 * $third}]]
foreach {column x} $grid_columns {
    foreach {row y} $grid_rows {
        if {$column eq "bay" && $row ne "middle"} continue
        set on_macro 0
        foreach inst [[block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            lassign [spare_inst_box $inst] x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set on_macro 1
            }
        }
        if {!$on_macro} {
            lappend spare_places spare_grid_${column}_$row $x $y 0 0
        }
    }
}

# placement
# Every other cell is locked while the legalizer finds the groups sites, so only they move, and they are
# fixed where they land.
set spare_insts {}
foreach {name x y direction rise} $spare_places {
    if {$direction == 0} {
        set group_width 0
        foreach cell [concat conb_1 $spare_contents] {
            set group_width [expr {$group_width + [microns [[spare_master $cell] getWidth]]}]
        }
        set x [expr {$x - $group_width / $spare_rows / 2}]
        set direction 1
        set rise 1
    }
    lappend spare_insts {*}[spare_group $name $x $y $direction $rise]
}
global_connect

set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net [[block] getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: [expr {[llength $spare_places] / 5}] groups, [llength $spare_insts] cells"
