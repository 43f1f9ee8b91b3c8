# expect: constraints
# cluster_valid loses its output delay, so the port is an endpoint that nothing times.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
set broken [string map {{[get_ports {cluster_valid cluster_data*}]} {[get_ports {cluster_data*}]}} $text]
if {$broken eq $text} {
    error "the SDC has no cluster output delay to remove"
}
set file [open $::env(CASE_DIR)/func.sdc w]
puts -nonewline $file $broken
close $file
file copy -force $::env(RUN_DIR)/3_1_scan_swap.odb $::env(CASE_DIR)/3_1_scan_swap.odb
