# Decap cells in the free sites, and their removal where a cell needs room

# The kit's smallest decap takes three sites, so the filler's one- and two-site cells fill what the decaps
# cannot and are taken out again, for the plain fill after routing.
set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

proc insert_decaps {} {
    filler_placement -prefix decap_ $::decap_masters
    set ties {}
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match decap_* [$inst getName]] && [string match sky130_fd_sc_hd__fill_* $master]} {
            odb::dbInst_destroy $inst
        } elseif {$master eq "sky130_fd_sc_hd__conb_1"} {
            lappend ties $inst
        }
    }

    # conb_1 keeps a free site on each side, as in placement, since it breaks npc.2 beside some cells.
    set beside_ties 0
    set sides [dict create]
    foreach tie $ties {
        set box [$tie getBBox]
        dict set sides [list [$box xMin] [$box yMin]] 1
        dict set sides [list [$box xMax] [$box yMin]] 1
    }
    foreach inst [[block] getInsts] {
        if {![string match decap_* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[dict exists $sides [list [$box xMax] [$box yMin]]] || [dict exists $sides [list [$box xMin] [$box yMin]]]} {
            odb::dbInst_destroy $inst
            incr beside_ties
        }
    }
    global_connect

    set count 0
    set area 0
    foreach inst [[block] getInsts] {
        if {[string match decap_* [$inst getName]]} {
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    puts [format "decaps: %d cells, %.0f um2, %d left out beside tie cells" $count $area $beside_ties]
}

# Decaps are core cells, which remove_fillers leaves, so a diode that the legalizer must place gets room from
# them. The decaps under the cell go first, which lets a cell that grew stay where it is. If it still
# overlaps another cell, the decap nearest to it that is at least as wide goes as well. Returns the number
# taken out.
proc clear_decaps {insts} {
    set bin [dbu 20]
    set decaps [dict create]
    set others [dict create]
    foreach inst [[block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
        if {[string match decap_* [$inst getName]]} {
            dict lappend decaps $key $inst
        } else {
            dict lappend others $key $inst
        }
    }
    set removed 0
    foreach inst $insts {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set column [expr {$x0 / $bin}]
        set row [expr {$y0 / $bin}]
        set overlapped 0
        foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
            foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                set key [list $i $j]
                if {[dict exists $decaps $key]} {
                    set kept {}
                    foreach decap [dict get $decaps $key] {
                        set other [$decap getBBox]
                        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
                            odb::dbInst_destroy $decap
                            incr removed
                        } else {
                            lappend kept $decap
                        }
                    }
                    dict set decaps $key $kept
                }
                if {[dict exists $others $key]} {
                    foreach cell [dict get $others $key] {
                        if {$cell eq $inst} continue
                        set other [$cell getBBox]
                        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
                            set overlapped 1
                        }
                    }
                }
            }
        }
        if {!$overlapped} continue

        set width [expr {$x1 - $x0}]
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set best ""
        for {set ring 0} {$ring < 20 && $best eq ""} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $decaps [list $i $j]]} continue
                    foreach decap [dict get $decaps [list $i $j]] {
                        set other [$decap getBBox]
                        if {[$other xMax] - [$other xMin] < $width} continue
                        set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $decap $i $j]
                        }
                    }
                }
            }
        }
        if {$best eq ""} continue
        lassign $best - decap i j
        set key [list $i $j]
        dict set decaps $key [lsearch -all -inline -not -exact [dict get $decaps $key] $decap]
        odb::dbInst_destroy $decap
        incr removed
    }
    return $removed
}

# Takes every decap out and returns their names, masters, places and orientations.
proc take_out_decaps {} {
    set saved {}
    foreach inst [[block] getInsts] {
        if {[string match decap_* [$inst getName]]} {
            lappend saved [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $saved
}

# Puts back each saved decap whose sites are free, in its own place, and returns those put back.
proc put_back_decaps {saved} {
    set bin [dbu 20]
    set cells [dict create]
    foreach inst [[block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
            dict lappend cells [list $i [expr {[$box yMin] / $bin}]] $inst
        }
    }
    set kept {}
    foreach decap $saved {
        lassign $decap name master_name location orient
        set master [[ord::get_db] findMaster $master_name]
        lassign $location x0 y0
        set x1 [expr {$x0 + [$master getWidth]}]
        set y1 [expr {$y0 + [$master getHeight]}]
        set free 1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && $free} {incr i} {
            for {set j [expr {$y0 / $bin - 1}]} {$j <= $y0 / $bin + 1 && $free} {incr j} {
                if {![dict exists $cells [list $i $j]]} continue
                foreach cell [dict get $cells [list $i $j]] {
                    set box [$cell getBBox]
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        set free 0
                        break
                    }
                }
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create [block] $master $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus PLACED
        lappend kept $decap
    }
    global_connect
    puts "decaps: [llength $kept] of [llength $saved] put back"
    return $kept
}
