# Diodes for the antenna faults that the sign-off's checker finds after detailed routing
#
# The router's own antenna check passed run 020's routing, while the open checker found the address net of
# u_map_lo's addr0[3] at a side-area ratio of 935 on met3 (400 allowed). The open checker's report drives
# this stage: a diode goes beside every pin it marks, and the touched nets are routed again.

source [file join [file dirname [info script]] corners.tcl]

load_corners 5_2_detail_route

# marked pins
set marked {}
set net ""
set pin ""
set file [open $::env(ANTENNA_REPORT)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
        dict set marked "$net $pin" 1
    }
}
close $file
puts "antenna repair: [dict size $marked] pins marked"

if {[dict size $marked] > 0} {
    remove_fillers
    global_route -start_incremental

    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set index 0
    set touched {}
    set diodes {}
    foreach key [dict keys $marked] {
        lassign $key net_name pin_name
        set net [[block] findNet $net_name]
        set slash [string last / $pin_name]
        set inst [[block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        set diode [odb::dbInst_create [block] $diode_master "antenna_diode_$index"]
        [$diode findITerm DIODE] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes $diode
        dict set touched $net_name 1
        incr index
    }

    # Only the diodes move: every other cell is locked while the legalizer finds them a site, which the
    # decap nearest to each diode gives up.
    source [file join [file dirname [info script]] decap.tcl]
    puts "antenna repair: [clear_decaps $diodes] decaps taken out"
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_diode_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    foreach net_name [dict keys $touched] {
        set wire [[[block] findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $report_dir/5_3_antenna_repair.drc.rpt -verbose 1
}

check_antennas -report_file $report_dir/5_3_antenna_repair.rpt

save_stage 5_3_antenna_repair
