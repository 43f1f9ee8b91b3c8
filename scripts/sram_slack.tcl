# Worst setup and hold slack on the paths of each SRAM port, its chip select and its clock gate's enable, at
# one corner

source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(CORNER)
read_single_corner $corner
set stage $::env(STAGE)
if {![string match *.odb $stage]} {
    set stage $run_dir/$stage.odb
}
read_db $stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layers
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -global_routing
}

# worst slack of the paths through or into a set of pins, or "-" where none is timed
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return -
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# enable pin of the clock gate that drives a macro clock pin, or "" where a gate does not drive it
proc port_gate_enable {clock_pin} {
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            return [get_pins [[$iterm getInst] getName]/GATE]
        }
    }
    return ""
}

set report [open $::env(SRAM_SLACK_REPORT) w]
set columns "%-28s %9s %9s %9s %9s %9s %9s %10s %10s"
puts $report [format $columns "sram port ($corner)" read_setup read_hold in_setup in_hold csb_setup csb_hold \
    gate_setup gate_hold]
set missing 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    foreach port {0 1} {
        set outputs [get_pins -quiet $macro/dout$port*]
        set inputs [get_pins -quiet [list $macro/addr$port* $macro/din$port* $macro/csb$port* $macro/web$port* \
            $macro/wmask$port*]]
        set chip_select [get_pins $macro/csb$port]
        set enable [port_gate_enable [$inst findITerm clk$port]]
        set row [list [worst max -through $outputs] [worst min -through $outputs] \
            [worst max -to $inputs] [worst min -to $inputs] [worst max -to $chip_select] [worst min -to $chip_select]]
        if {$enable eq ""} {
            lappend row - -
        } else {
            lappend row [worst max -to $enable] [worst min -to $enable]
        }
        # Every port has timed inputs and a timed gate enable, and a port whose read data is used has timed
        # read paths.
        if {"-" in [lrange $row 2 3] || "-" in [lrange $row 6 7]} {
            incr missing
        }
        puts $report [format $columns $macro/port$port {*}$row]
    }
}
close $report
if {$missing} {
    puts "sram slack at $corner: $missing ports without timed inputs or a timed clock gate"
    exit 1
}
