# Hand-off SDC read back on the database that it was written from, which must give no warning

source [file join [file dirname [info script]] .. flow corners.tcl]

set sdc $::env(CHECK_SDC)
read_single_corner typical
read_db $::env(CHECK_DB)
set ::clock_tree_built 1

with_output_to_variable messages {read_sdc $sdc}
puts -nonewline $messages
stop_on sdc [regexp -all -line -inline {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]

set clocks [llength [all_clocks]]
if {$clocks == 0} {
    error "$sdc defines no clock"
}
puts "check_sdc: [file tail $sdc] reads clean with $clocks clocks"
