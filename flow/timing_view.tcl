# Liberty view of the routed block at one corner, for timing at the chip's top

source [file join [file dirname [info script]] corners.tcl]

# One corner a session: with several loaded, every view would take the slow clock-to-output. The SDC has
# no set_driving_cell, which the view would otherwise count into every arc.
set corner $::env(CORNER)
read_single_corner $corner
read_db $run_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_layers
read_spef $run_dir/6_final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $run_dir/6_final_$corner.lib
if {$corner eq "typical"} {
    write_sdc $run_dir/6_final_view.sdc
}
