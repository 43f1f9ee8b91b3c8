# Cells by module in each region of the floorplan, and the nets that leave the macro channels

source [file join [file dirname [info script]] utilization.tcl]

# Each cell is counted with its module as the placement groups see it (module_owners); taps and cells
# that no search reaches are counted apart.
module_owners
proc module_of {inst} {
    if {[info exists ::owner($inst)]} {
        return $::owner($inst)
    }
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
        return (tap)
    }
    return (other)
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc region_at {x y} {
    dict for {name box} $::regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}

# cell area by region and module
foreach inst $cells {
    lassign [centre $inst] x y
    set region [region_at $x $y]
    set inst_region($inst) $region
    set module [module_of $inst]
    set key [list $region $module]
    if {![info exists module_area($key)]} {
        set module_area($key) 0.0
    }
    set module_area($key) [expr {$module_area($key) + [box_area {*}[inst_box $inst]]}]
}

set report [open $report_dir/region_modules.rpt w]
puts $report [format "%-16s %10s %8s  %s" region cells_um2 density "largest modules (um2)"]
dict for {name figures} $density {
    lassign $figures area count percent
    set parts {}
    foreach key [array names module_area [list $name *]] {
        lappend parts [list [lindex $key 1] $module_area($key)]
    }
    set parts [lsort -real -decreasing -index 1 $parts]
    set total [tcl::mathop::+ 0.0 {*}[lmap part $parts {lindex $part 1}]]
    set listed [lmap part [lrange $parts 0 7] {format "%s %.0f" {*}$part}]
    puts $report [format "%-16s %10.0f %7.1f%%  %s" $name $total $percent [join $listed ", "]]
}

# nets between the channels and the bay
# A net is counted for a channel when it has a pin on a cell there and another in the bay. Nets that run
# through a whole column, with pins west and east of it but none inside, are counted as crossing it.
set channel_names [lsearch -all -inline -regexp [dict keys $regions] {_(south|middle|north)$|_channel$}]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set terms [$net getITerms]
    if {[llength $terms] < 2 || [llength $terms] > 200} continue
    set seen {}
    set xs {}
    foreach iterm $terms {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend xs [lindex [centre $inst] 0]
            continue
        }
        if {![info exists inst_region($inst)]} continue
        dict set seen $inst_region($inst) 1
        dict lappend seen modules [module_of $inst]
        lappend xs [lindex [centre $inst] 0]
    }
    if {![dict exists $seen bay]} continue
    set modules [lsort -unique [dict get $seen modules]]
    foreach channel $channel_names {
        if {[dict exists $seen $channel]} {
            dict incr channel_nets $channel
            foreach module $modules {
                dict incr channel_modules($channel) $module
            }
        }
    }
    foreach column {map queue_a} {
        lassign [dict get $regions ${column}_middle] x0 - x1 -
        set west 0
        foreach x $xs {
            if {$x < $x0} {
                set west 1
            }
        }
        set inside 0
        foreach part {south middle north} {
            if {[dict exists $seen ${column}_$part]} {
                set inside 1
            }
        }
        if {$west && !$inside} {
            dict incr channel_nets ${column}_crossing
            foreach module $modules {
                dict incr channel_modules(${column}_crossing) $module
            }
        }
    }
}

puts $report ""
puts $report [format "%-20s %6s  %s" channel nets "modules on those nets (nets)"]
foreach channel [lsort [dict keys $channel_nets]] {
    set parts {}
    dict for {module count} $channel_modules($channel) {
        lappend parts [list $module $count]
    }
    set listed [lmap part [lrange [lsort -integer -decreasing -index 1 $parts] 0 7] {format "%s %d" {*}$part}]
    puts $report [format "%-20s %6d  %s" $channel [dict get $channel_nets $channel] [join $listed ", "]]
}
close $report

# cells for the placement picture
set dump [open $report_dir/placement_cells.txt w]
set die [[block] getDieArea]
puts $dump [format "die %.2f %.2f %.2f %.2f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach inst $macros {
    puts $dump "macro [inst_box $inst]"
}
foreach inst $cells {
    puts $dump "[module_of $inst] [inst_box $inst]"
}
close $dump

set report [open $report_dir/region_modules.rpt]
puts [read $report]
close $report
