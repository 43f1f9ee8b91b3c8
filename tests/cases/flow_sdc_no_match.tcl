# expect: sdc
# An exception names a port that the design does not have.
set file [open $::env(CASE_DIR)/func.sdc w]
puts $file "source $::env(SDC_FILE)"
puts $file {set_false_path -from [get_ports hit4_valid]}
close $file
file copy -force $::env(RUN_DIR)/3_1_scan_swap.odb $::env(CASE_DIR)/3_1_scan_swap.odb
