# Liberty view of the routed block at one corner and in one mode, for timing at the chip's top

source [file join [file dirname [info script]] corners.tcl]

# One corner a session: with several loaded, every view would take the slow clock-to-output. The SDC has
# no set_driving_cell, which the view would otherwise count into every arc.
set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
read_single_corner $corner
read_db $run_dir/6_final.odb
set ::clock_tree_built 1

# A warning while the SDC is read (a name that matches nothing) stops the view.
with_output_to_variable messages {read_sdc $::env(VIEW_SDC)}
puts -nonewline $messages
stop_on sdc [regexp -all -line -inline {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]

set_layers
if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
    source $::env(LAYER_RC)
}
read_spef $run_dir/6_final_$corner.spef

# functional mode keeps the names 6_final_CORNER.lib and 6_final_view.sdc
set view [expr {$mode eq "func" ? "6_final" : "6_final_$mode"}]
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name $design $run_dir/${view}_$corner.lib
if {$corner eq "typical"} {
    write_sdc $run_dir/${view}_view.sdc
}
