# Scan stitch by location: chains 0 to 7 on clk, chain 8 on pclk, and a buffer tree for scan_en

source [file join [file dirname [info script]] load.tcl]

load_stage 3_2_global_place

proc is_scan_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# The driver of a net, as {inst iterm} or {port name}.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    return {none {}}
}

# clock domains
# A flop's clock is traced back through clock gates, buffers and inverters to its port.
proc clock_root {net} {
    if {[info exists ::clock_root_cache([$net getName])]} {
        return $::clock_root_cache([$net getName])
    }
    lassign [driver_of $net] kind what
    set root ""
    if {$kind eq "port"} {
        set root $what
    } elseif {$kind eq "inst"} {
        set inst [$what getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
                break
            }
        }
    }
    set ::clock_root_cache([$net getName]) $root
    return $root
}

set flops {}
foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
        set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
        if {$domain($inst) ni {clk pclk}} {
            error "flop [$inst getName] is clocked from '$domain($inst)'"
        }
    }
}

# synchroniser first stages
# A flop whose D comes straight from a flop of the other clock, or from a tie cell (the reset
# synchroniser), is a first stage. No chain may end there, since the crossing check would then see
# scan_out as a second stage.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [driver_of $net] kind what
    if {$kind ne "inst"} {
        return 0
    }
    set source [$what getInst]
    if {[string match sky130_fd_sc_hd__conb_* [[$source getMaster] getName]]} {
        return 1
    }
    return [expr {[is_scan_flop $source] && $::domain($source) ne $::domain($inst)}]
}

# zones
# The macro columns split the core into zones from west to east: the APB channel, the map column, the
# channel beside it, queue column A, the bay, queue column B and the east channel. A cell in a column's
# channels belongs to that column's zone. Chains and scan_en groups keep to one zone where they can, since
# a link between zones runs through the narrow channels.
set column_edges {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend column_edges [list [$box xMin] [$box xMax]]
    }
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
proc zone_of {x} {
    set zone 0
    foreach edge $::column_edges {
        lassign $edge x0 x1
        if {$x >= $x1} {
            incr zone 2
        } elseif {$x >= $x0} {
            incr zone
            break
        } else {
            break
        }
    }
    return $zone
}

# chains
# The clk flops are cut by x into eight strips of equal count; pclk's flops make chain 8. In each chain the
# order takes the zones from west to east and snakes through bands 20 um high within each zone.
set band [dbu 20.0]
proc snake {members} {
    set keyed {}
    foreach inst $members {
        lassign [centre $inst] x y
        set row [expr {$y / $::band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [zone_of $x] $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    # a first stage never ends a chain: any at the tail move to the head
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [first_stage [lindex $ordered $last]]} {
        incr last -1
    }
    return [concat [lrange $ordered [expr {$last + 1}] end] [lrange $ordered 0 $last]]
}

set core_flops {}
set apb_flops {}
foreach inst $flops {
    if {$domain($inst) eq "clk"} {
        lassign [centre $inst] x y
        lappend core_flops [list $x $inst]
    } else {
        lappend apb_flops $inst
    }
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] {lindex $item 1}]
set core_chains 8
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set next [expr {($chain + 1) * $count / $core_chains}]
    set members($chain) [snake [lrange $core_flops $first [expr {$next - 1}]]]
}
set members(8) [snake $apb_flops]

# stitch
# Each chain runs from scan_in[n] through SCD and Q of its flops to a buffer that drives scan_out[n].
# The RTL ties scan_out low, so the port leaves its tie net first, and a tie left without readers goes.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set chain_report [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain <= 8} {incr chain} {
    set order $members($chain)
    if {[llength $order] == 0} {
        error "scan chain $chain has no flops"
    }
    if {[first_stage [lindex $order end]]} {
        error "scan chain $chain ends on a synchroniser's first stage"
    }

    # Like every other input, scan_in meets a buffer and not the first flop.
    set in_buffer [odb::dbInst_create [block] $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create [block] "scan_in_$chain"]
    [$in_buffer findITerm X] connect $previous
    lassign [centre [lindex $order 0]] x y
    $in_buffer setLocation $x $y
    $in_buffer setPlacementStatus PLACED
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }

    set port [[block] findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    set out_net [odb::dbNet_create [block] "scan_out_$chain"]
    $port connect $out_net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set readers [lsearch -all -inline -not [lmap term [$tied getITerms] {$term isOutputSignal}] 1]
        if {[llength $readers] == 0} {
            foreach term [$tied getITerms] {
                odb::dbInst_destroy [$term getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $chain_report [format "chain %d %s %d %s %s" $chain $domain([lindex $order 0]) [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report

# scan_en tree
# The SCE pins of the flops and clock gates are split by zone and location into groups of at most 20, each
# fed by a buf_4 at its centre; those buffers are grouped again under buf_8s until the port drives 20 or fewer.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]]
}

proc buffer_level {sinks master_name limit prefix} {
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    set index 0
    set by_zone {}
    foreach sink $sinks {
        dict lappend by_zone [zone_of [lindex $sink 1]] $sink
    }
    set groups {}
    dict for {zone members} $by_zone {
        lappend groups {*}[split_sinks $members $limit]
    }
    foreach group $groups {
        set name "${prefix}_$index"
        # The net gets its own name, because a netlist reader refuses a cell and a wire of one name.
        set buffer [odb::dbInst_create [block] $master $name]
        set net [odb::dbNet_create [block] "${name}_net"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $inputs
}

# Placement repair has already buffered scan_en for its timing, with buffers and inverter pairs; that tree
# is taken down and rebuilt here by location, so that each leaf serves one neighbourhood.
set scan_enable [port_net scan_en]
set sinks {}
set old_buffers {}
set frontier [list $scan_enable 0]
while {[llength $frontier]} {
    set frontier [lassign $frontier net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$inverted} {
                error "scan_en reaches [$inst getName]/SCE inverted"
            }
            lassign [centre $inst] x y
            lappend sinks [list $iterm $x $y]
        } elseif {[regexp {^sky130_fd_sc_hd__((clk)?buf|bufbuf)_} $master]} {
            lappend old_buffers $inst
            lappend frontier [[$inst findITerm X] getNet] $inverted
        } elseif {[regexp {^sky130_fd_sc_hd__((clk)?inv(lp)?|bufinv)_} $master]} {
            lappend old_buffers $inst
            lappend frontier [[$inst findITerm Y] getNet] [expr {!$inverted}]
        } else {
            error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach sink $sinks {
    [lindex $sink 0] disconnect
}
foreach inst $old_buffers {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set sce_count [llength $sinks]
set sinks [buffer_level $sinks sky130_fd_sc_hd__buf_4 20 scan_enable_leaf]
set level 1
while {[llength $sinks] > 20} {
    set sinks [buffer_level $sinks sky130_fd_sc_hd__buf_8 12 scan_enable_level$level]
    incr level
}
foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $scan_enable
}
puts "scan_en: [llength $old_buffers] placement buffers replaced"
puts "scan_en: $sce_count enables under $level levels of buffers"

global_connect
save_stage 3_3_scan_stitch
