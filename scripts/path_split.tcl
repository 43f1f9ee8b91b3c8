# Cell and wire split of setup paths, from a routed DEF and its extracted SPEF

set platform_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
set kit_dir build/kit
if {[info exists ::env(SPLIT_KIT)]} {
    set kit_dir $::env(SPLIT_KIT)
}
set corner ss_100C_1v60
if {[info exists ::env(SPLIT_CORNER)]} {
    set corner $::env(SPLIT_CORNER)
}
set worst_count 3
if {[info exists ::env(SPLIT_WORST)]} {
    set worst_count $::env(SPLIT_WORST)
}
set threads 1
if {[info exists ::env(SPLIT_THREADS)]} {
    set threads $::env(SPLIT_THREADS)
}
set_thread_count $threads

# SPLIT_PATHS, if given, holds lines of "label start_instance end_pin".
foreach name {SPLIT_DEF SPLIT_SDC SPLIT_SPEF SPLIT_OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}

# design
foreach lef [list $platform_lef/sky130_fd_sc_hd.tlef $platform_lef/sky130_fd_sc_hd_merged.lef \
                 {*}[lsort [glob $kit_dir/sky130_sram_*.lef]]] {
    read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $kit_dir/*.model.lib]] {
    read_liberty $lib
}
read_def $::env(SPLIT_DEF)

# The sign-off writes its effective SDC after switching the command units to fF and kohm.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SPLIT_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPLIT_SPEF)] 1]
read_spef $::env(SPLIT_SPEF)
sta::set_path_divider /

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc inst_name {pin} {
    return [get_full_name [$pin instance]]
}

proc clock_pin {inst} {
    foreach name {CLK GATE GATE_N} {
        set pin [get_pins -quiet $inst/$name]
        if {[llength $pin]} {
            return [get_full_name $pin]
        }
    }
    error "$inst has no clock pin"
}

# half perimeter of a net's pins
proc net_size {sta_net} {
    set net [sta::sta_to_db_net $sta_net]
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set x0 {}
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x0 eq ""} {
            lassign [list $x $y $x $y] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [list [um [expr {$x1 - $x0 + $y1 - $y0}]] [llength $boxes]]
}

proc report_text {from to} {
    sta::redirect_string_begin
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
        -fields {input_pins slew cap fanout} -digits 4
    return [sta::redirect_string_end]
}

# The arrival on the report line of a pin, and the clock adjustments below the capture clock pin.
proc clock_terms {text launch_pin capture_pin} {
    set terms {}
    foreach line [split $text \n] {
        set fields [regexp -all -inline {\S+} $line]
        set launch_at [lsearch -exact $fields $launch_pin]
        set capture_at [lsearch -exact $fields $capture_pin]
        if {$launch_at >= 2 && ![dict exists $terms launch]} {
            dict set terms launch [lindex $fields $launch_at-2]
        } elseif {$capture_at >= 2 && [dict exists $terms launch]} {
            dict set terms capture [lindex $fields $capture_at-2]
        } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+clock uncertainty} $line -> value]} {
            dict set terms uncertainty $value
        } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+clock reconvergence pessimism} $line -> value]} {
            dict set terms crpr $value
        } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+library setup time} $line -> value]} {
            dict set terms setup $value
        } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+clock \S+ \((rise|fall) edge\)} $line -> value] && [dict exists $terms launch]} {
            dict set terms period $value
        }
    }
    foreach key {launch capture uncertainty setup period} {
        if {![dict exists $terms $key]} {
            error "no $key in the report of $launch_pin to $capture_pin"
        }
    }
    if {![dict exists $terms crpr]} {
        dict set terms crpr 0
    }
    return $terms
}

set summary [open $::env(SPLIT_OUT).summary.tsv w]
set stages [open $::env(SPLIT_OUT).stages.tsv w]
set reports [open $::env(SPLIT_OUT).paths.rpt w]
puts $summary [join {label start end slack launch capture skew crpr uncertainty setup cell wire data stages} \t]
puts $stages [join {label pin direction increment arrival cell x y orient net hpwl pins} \t]

# The path report runs a search of its own, which frees the path ends found before it, so each path is
# found again and read out before its report is made.
proc split_path {label start end_pin} {
    set launch_pin [clock_pin $start]
    set found [find_timing_paths -path_delay max -from [get_pins $launch_pin] -to [get_pins $end_pin]]
    if {![llength $found]} {
        error "no path from $start to $end_pin"
    }
    set path_end [lindex $found 0]
    set slack [get_property $path_end slack]
    set points {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        lappend points $pin [get_property $point arrival]
    }
    set end [inst_name [get_pins $end_pin]]
    set capture_pin [clock_pin $end]
    set text [report_text [get_pins $launch_pin] [get_pins $end_pin]]
    puts $::reports $text
    set terms [clock_terms $text $launch_pin $capture_pin]
    set launch [dict get $terms launch]
    set capture [expr {[dict get $terms capture] - [dict get $terms period]}]

    # Cell delay sums the increments at output pins, launch clock to Q included, and wire delay those at
    # input pins.
    set cell 0.0
    set wire 0.0
    set previous $launch
    set count 0
    foreach {pin arrival} $points {
        set increment [expr {$arrival - $previous}]
        set previous $arrival
        set direction [sta::pin_direction $pin]
        if {$direction eq "input"} {
            set wire [expr {$wire + $increment}]
        } else {
            set cell [expr {$cell + $increment}]
            incr count
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set net [$pin net]
        set place [$inst getLocation]
        puts $::stages [join [list $label [get_full_name $pin] $direction [format %.4f $increment] \
            [format %.4f $arrival] [[$inst getMaster] getName] [um [lindex $place 0]] [um [lindex $place 1]] \
            [$inst getOrient] [get_full_name $net] {*}[net_size $net]] \t]
    }
    # The terms must add up to the timer's slack, or the report was misread.
    set sum [expr {[dict get $terms period] + $capture - $launch + [dict get $terms crpr] + [dict get $terms uncertainty] \
                   + [dict get $terms setup] - $cell - $wire}]
    if {abs($sum - $slack) > 0.001} {
        error "the terms of $start to $end_pin add up to $sum, and the slack is $slack"
    }
    puts $::summary [join [list $label $start $end [format %.4f $slack] [format %.4f $launch] \
        [format %.4f $capture] [format %.4f [expr {$launch - $capture}]] [dict get $terms crpr] \
        [dict get $terms uncertainty] [dict get $terms setup] [format %.4f $cell] [format %.4f $wire] \
        [format %.4f [expr {$cell + $wire}]] $count] \t]
}

# Each group gives its own worst, so the sorted list is cut to the count over all groups.
set worst {}
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $worst_count \
                              -endpoint_path_count 1 -sort_by_slack] 0 [expr {$worst_count - 1}]] {
    lappend worst [inst_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}
set index 0
foreach {start end_pin} $worst {
    incr index
    split_path worst$index $start $end_pin
}

# named paths
if {[info exists ::env(SPLIT_PATHS)]} {
    set file [open $::env(SPLIT_PATHS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] < 3 || [string match #* $line]} continue
        lassign $line label from to
        split_path $label $from $to
    }
    close $file
}

close $summary
close $stages
close $reports
