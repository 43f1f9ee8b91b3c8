# Clock arrival at both stages of every synchroniser of a routed layout, at one corner

source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(CORNER)
read_single_corner $corner
read_db $run_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_layers
read_spef $run_dir/6_final_$corner.spef

foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *_sync.* $name] || [string match u_clk_reset.* $name] || [string match u_pclk_reset.* $name]} {
        puts [format "%-60s %8.3f" $name [get_property $pin arrival_max_rise]]
    }
}
