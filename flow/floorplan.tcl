# Floorplan: outline, macro columns, channels, keep-outs and pins

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_verilog $run_dir/1_synth.v
link_design $design
read_constraints
check_constraints

set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite unithd]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# macros
# Each macro is found by its master and the path of its wrapper.
proc find_macro {master_name path} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "$path*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name under $path, found [llength $found]"
    }
    return [lindex $found 0]
}

set queue_master sky130_sram_2kbyte_1rw1r_32x512_8
set map_master sky130_sram_1kbyte_1rw1r_8x1024_8
set map_lo [find_macro $map_master u_map_lo]
set map_hi [find_macro $map_master u_map_hi]
foreach index {0 1 2 3} {
    set queue($index) [find_macro $queue_master u_queue$index]
}

set queue_width [microns [[$queue(0) getMaster] getWidth]]
set queue_height [microns [[$queue(0) getMaster] getHeight]]
set map_width [microns [[$map_lo getMaster] getWidth]]
set map_height [microns [[$map_lo getMaster] getHeight]]

# outline
# Starting utilization is the standard-cell area with taps, after the scan swap, over the core less the
# macros. The outline can be frozen by CORE_WIDTH and CORE_HEIGHT, else it follows from this netlist.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)

set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set tap_distance 14
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_share [expr {[microns [$tap_master getWidth]] / (2.0 * $tap_distance)}]

if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
} else {
    set free_area [expr {$cell_area / ($utilization - $tap_share)}]
    set core_height [expr {sqrt(($free_area + $macro_area) / $aspect)}]
    set core_width [expr {$core_height * $aspect}]
}
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# The die leaves a margin for the pins and for wires that reach a macro face flush with the core edge.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_layers

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# channels by face
# A face gets 10 um plus half a micron for each pin that is wired to something, for the wires on met1 and met3 and a row or
# two of the registers that sit beside the macro, and at least 14 um (five rows). A face without connected
# pins stays flush with the core edge, so that no sliver of rows is left there.
set channel_base 10.0
set channel_per_pin 0.5
set channel_least 14.0

proc face_pins {inst orient} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set count {W 0 E 0 S 0 N 0}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set box [[$iterm getMTerm] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set gaps [list W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
        set face W
        foreach {name gap} $gaps {
            if {$gap < [dict get $gaps $face]} {
                set face $name
            }
        }
        set flip {}
        if {$orient in {MX R180}} {
            lappend flip S N N S
        }
        if {$orient in {MY R180}} {
            lappend flip W E E W
        }
        if {[dict exists $flip $face]} {
            set face [dict get $flip $face]
        }
        dict incr count $face
    }
    return $count
}

proc channel_for {pins} {
    if {$pins == 0} {
        return 0.0
    }
    return [expr {max($::channel_least, $::channel_base + $::channel_per_pin * $pins)}]
}

# Column from south to north: the outer faces get their own channel, the middle channel between the two
# macros takes the rest. Each macro's top edge sits 0.8 um above a multiple of 6.9 um (a global-routing
# tile), an offset at which stacked SRAMs of this kit are known to route.
proc column_rows {south north orient_south orient_north height} {
    set south_pins [face_pins $south $orient_south]
    set north_pins [face_pins $north $orient_north]
    set outer_south [channel_for [dict get $south_pins S]]
    set outer_north [channel_for [dict get $north_pins N]]
    set middle_need [channel_for [expr {[dict get $south_pins N] + [dict get $north_pins S]}]]
    set middle [expr {$::core_height - 2 * $height - $outer_south - $outer_north}]
    if {$middle < $middle_need} {
        error "column [$south getName] and [$north getName]: middle channel $middle um, needs $middle_need um"
    }
    set tile 6.9
    set top_offset 0.8
    set south_top [expr {$::core_y0 + $outer_south + $height}]
    set south_top [expr {ceil(($south_top - $top_offset) / $tile) * $tile + $top_offset}]
    set north_top [expr {$::core_y1 - $outer_north}]
    if {$outer_north > 0} {
        set north_top [expr {floor(($north_top - $top_offset) / $tile) * $tile + $top_offset}]
    }
    puts [format "column %s: channels %.1f south, %.1f middle, %.1f north um" [$south getName] \
        [expr {$south_top - $height - $::core_y0}] [expr {$north_top - $height - $south_top}] [expr {$::core_y1 - $north_top}]]
    return [list [expr {$south_top - $height}] [expr {$north_top - $height}]]
}

# columns, west to east
# The APB channel holds the bridge, the register file and the pclk reset synchroniser at 38%. At that
# width the wires between the register file and the map column's middle channel, its one way to the bay,
# find room where they gather. It is never narrower than the map's west face needs. The channel between
# the map column and queue column A takes the pins of both faces that meet there, and so does the east
# channel for queue B's write face. Each also gets room for the queue write bus (address, data and enable,
# 42 bits), which turns along it towards the south queue's din0, at the vertical tracks of met2 and met4
# that global routing leaves (2.4 a micron). The bay takes the rest of the width.
set apb_modules {u_bridge u_regs u_pclk_reset}
set apb_density 0.38
set write_bus 42
set vertical_tracks 2.4
set bay_least 200.0

module_owners
set apb_area 0.0
foreach inst [[block] getInsts] {
    if {![info exists owner($inst)] || $owner($inst) ni $apb_modules} continue
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set apb_area [expr {$apb_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set map_faces [face_pins $map_lo R0]
set queue_a_faces [face_pins $queue(0) R0]
set queue_b_faces [face_pins $queue(2) MY]
set apb_channel [expr {max([channel_for [dict get $map_faces W]], $apb_area / ($apb_density * $core_height))}]
set column_channel [expr {[channel_for [expr {[dict get $map_faces E] + [dict get $queue_a_faces W]}]] + $write_bus / $vertical_tracks}]
set east_channel [expr {[channel_for [dict get $queue_b_faces E]] + $write_bus / $vertical_tracks}]
set apb_channel [expr {ceil($apb_channel / $site_width) * $site_width}]
puts [format "channels: APB %.1f um for %.0f um2, column %.1f um, east %.1f um" \
    $apb_channel $apb_area $column_channel $east_channel]

set map_x [expr {$core_x0 + $apb_channel}]
set queue_a_x [expr {$map_x + $map_width + $column_channel}]
set queue_b_x [expr {$core_x1 - $east_channel - $queue_width}]
set bay_x0 [expr {$queue_a_x + $queue_width}]
set bay_x1 $queue_b_x
if {$bay_x1 - $bay_x0 < $bay_least} {
    error "logic bay is [expr {$bay_x1 - $bay_x0}] um wide"
}

proc on_site {x} {
    return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [on_site $x] $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

lassign [column_rows $map_lo $map_hi R0 MX $map_height] map_lo_y map_hi_y
put_macro $map_lo $map_x $map_lo_y R0
put_macro $map_hi $map_x $map_hi_y MX

lassign [column_rows $queue(0) $queue(1) R0 MX $queue_height] queue_south_y queue_north_y
put_macro $queue(0) $queue_a_x $queue_south_y R0
put_macro $queue(1) $queue_a_x $queue_north_y MX

# Column B is mirrored so that its read port also faces the middle channel and the bay.
lassign [column_rows $queue(2) $queue(3) MY R180 $queue_height] queue_south_y queue_north_y
put_macro $queue(2) $queue_b_x $queue_south_y MY
put_macro $queue(3) $queue_b_x $queue_north_y R180

# keep-outs
# Rows are cut 2 um around each macro, which also keeps cells off its pins' first via.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft blockages keep the first 30 um of each middle channel free of logic, where the read buses leave the
# column. Buffers of the repair may still go there.
set mouth 30.0
proc block_mouths {south north} {
    set x0 [microns [[$south getBBox] xMin]]
    set x1 [microns [[$south getBBox] xMax]]
    set y0 [expr {[microns [[$south getBBox] yMax]] + $::halo}]
    set y1 [expr {[microns [[$north getBBox] yMin]] - $::halo}]
    foreach {left right} [list [expr {$x0 - $::halo}] [expr {$x0 + $::mouth}] [expr {$x1 - $::mouth}] [expr {$x1 + $::halo}]] {
        set blockage [odb::dbBlockage_create [block] [dbu $left] [dbu $y0] [dbu $right] [dbu $y1]]
        $blockage setSoft
    }
}
block_mouths $map_lo $map_hi
block_mouths $queue(0) $queue(1)
block_mouths $queue(2) $queue(3)

# wrapper regions
# Each wrapper's registers go in a strip along the macro faces whose pins they drive or capture (the write
# register beside din0 and addr0, R1 or R3 beside dout1), 12 um deep, which holds their flops at about a
# third. A strip becomes its wrapper's placement region at global placement, and the APB channel becomes the
# region of the bridge and register file. The placer keeps every other cell out of a region.
set strip_depth 12.0
set strip_margin 10.0

proc inst_rect {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc wrapper_strips {inst} {
    set wrapper [lindex [split [$inst getName] .] 0]
    lassign [inst_rect $inst] x0 y0 x1 y1
    set spans {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set own 0
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [string match "$wrapper.*" [[$other getInst] getName]]} {
                set own 1
            }
        }
        if {!$own} continue
        lassign [pin_centre $iterm] px py
        set gaps [list W [expr {$px - $x0}] E [expr {$x1 - $px}] S [expr {$py - $y0}] N [expr {$y1 - $py}]]
        set face W
        foreach {name gap} $gaps {
            if {$gap < [dict get $gaps $face]} {
                set face $name
            }
        }
        set along [expr {$face in {S N} ? $px : $py}]
        if {[dict exists $spans $face]} {
            lassign [dict get $spans $face] low high
            dict set spans $face [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
        } else {
            dict set spans $face [list $along $along]
        }
    }
    set near [expr {$::halo}]
    set far [expr {$::halo + $::strip_depth}]
    set strips {}
    dict for {face span} $spans {
        lassign $span low high
        set low [expr {$low - $::strip_margin}]
        set high [expr {$high + $::strip_margin}]
        switch $face {
            S {lappend strips [list $low [expr {$y0 - $far}] $high [expr {$y0 - $near}]]}
            N {lappend strips [list $low [expr {$y1 + $near}] $high [expr {$y1 + $far}]]}
            W {lappend strips [list [expr {$x0 - $far}] $low [expr {$x0 - $near}] $high]}
            E {lappend strips [list [expr {$x1 + $near}] $low [expr {$x1 + $far}] $high]}
        }
    }
    return [lmap strip $strips {clip_to_core $strip}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clip_to_core {rect} {
    lassign $rect x0 y0 x1 y1
    return [list [expr {max($x0, $::core_x0)}] [expr {max($y0, $::core_y0)}] \
        [expr {min($x1, $::core_x1)}] [expr {min($y1, $::core_y1)}]]
}

proc make_region {name rects} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType EXCLUSIVE
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
}

set strips {}
foreach inst [list $map_lo $map_hi $queue(0) $queue(1) $queue(2) $queue(3)] {
    set rects [wrapper_strips $inst]
    make_region [lindex [split [$inst getName] .] 0] $rects
    lappend strips {*}$rects
}
set apb_rect [list $core_x0 $core_y0 [expr {$map_x - $halo}] $core_y1]
make_region apb [list $apb_rect]

# graded channel blockages
# The channels of the macro columns are closed to the bay's logic by partial blockages, except near the
# bay, where some of it must go because the bay alone cannot hold it at a density that routes. The spill
# goes to queue column B's middle channel, open for 400 um from the bay and capped at 50% for the next
# 200 um. Queue column A's middle channel is where the map column, the APB side and the channel beside
# them reach the bay, and these wires leave it little room, so it takes only 50% for its first 150 um.
# The outer channels carry the write bus to din0 along the die edge and meet the bay where the hit and
# cluster pins are, so they take no spill. They, everything farther out and the channel east of column B
# are capped at 15%, which leaves room for the buffers of the nets that cross.
# West of queue column A nothing of the bay's logic belongs at all, yet registers that only report to the
# register file (a status count of the distributor, say) drift there, so the map column and the channel
# beside it are closed outright while global placement runs. The wrapper strips are cut out, since their
# regions already keep other cells away.
set spill_reach {400.0 600.0}
set highway_reach {0.0 150.0}
set outer_reach {0.0 0.0}
set graded_density 50
set closed_density 15

proc subtract_rect {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$cx0 > $x0} {lappend pieces [list $x0 $y0 $cx0 $y1]}
    if {$cx1 < $x1} {lappend pieces [list $cx1 $y0 $x1 $y1]}
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} {lappend pieces [list $mx0 $y0 $mx1 $cy0]}
    if {$cy1 < $y1} {lappend pieces [list $mx0 $cy1 $mx1 $y1]}
    return $pieces
}

proc add_blockage {rect density} {
    lassign $rect x0 y0 x1 y1
    if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} return
    set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    if {$density ne "hard"} {
        $blockage setMaxDensity $density
    }
}

# Zones by distance from the bay, as x ranges with their density from west to east; 0 leaves a zone open.
proc zones {reach} {
    lassign $reach open graded
    set west_graded [expr {$::bay_x0 - $graded}]
    set west_open [expr {$::bay_x0 - $open}]
    set east_open [expr {$::bay_x1 + $open}]
    set east_graded [expr {$::bay_x1 + $graded}]
    return [list $::core_x0 $::queue_a_x hard $::queue_a_x $west_graded $::closed_density \
        $west_graded $west_open $::graded_density \
        $west_open $east_open 0 $east_open $east_graded $::graded_density $east_graded $::core_x1 $::closed_density]
}

# Channel rectangles with their zones: the outer and middle channels of each column over the column's
# width, and the channels between the map column and queue column A and east of column B over the full
# height.
set channels {}
foreach {south north} [list $map_lo $map_hi $queue(0) $queue(1) $queue(2) $queue(3)] {
    lassign [inst_rect $south] x0 south_y0 x1 south_y1
    lassign [inst_rect $north] - north_y0 - north_y1
    lappend channels [list $x0 $core_y0 $x1 [expr {$south_y0 - $halo}]] $outer_reach
    set middle_reach [expr {$south eq $queue(2) ? $spill_reach : $highway_reach}]
    lappend channels [list $x0 [expr {$south_y1 + $halo}] $x1 [expr {$north_y0 - $halo}]] $middle_reach
    lappend channels [list $x0 [expr {$north_y1 + $halo}] $x1 $core_y1] $outer_reach
}
lappend channels [list [expr {$map_x + $map_width}] $core_y0 $queue_a_x $core_y1] $outer_reach
lappend channels [list [expr {$queue_b_x + $queue_width}] $core_y0 $core_x1 $core_y1] $outer_reach

set blocked 0
foreach {channel reach} $channels {
    set pieces [list $channel]
    foreach strip $strips {
        set pieces [concat {*}[lmap piece $pieces {subtract_rect $piece $strip}]]
    }
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        foreach {zone_x0 zone_x1 density} [zones $reach] {
            if {$density == 0} continue
            set left [expr {max($x0, $zone_x0)}]
            set right [expr {min($x1, $zone_x1)}]
            if {$right > $left} {
                add_blockage [list $left $y0 $right $y1] $density
                incr blocked
            }
        }
    }
}
puts "floorplan: [llength $strips] wrapper strips, $blocked partial blockages"

# pins
# A first placement of the pins, with the cells still unplaced; global placement places them again.
place_block_pins

puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "outline: cells %.0f um2 with scan, macros %.0f um2, bay %.2f to %.2f um" $cell_area $macro_area $bay_x0 $bay_x1]

check_macros
save_stage 2_1_floorplan
