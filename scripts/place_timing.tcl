# Timing of the placed design in a fresh session, with estimated wires and ideal clocks

source [file join [file dirname [info script]] .. flow load.tcl]

load_stage 3_4_detail_place
estimate_parasitics -placement

set report [file join $report_dir place_timing]
report_worst_slack -max -digits 3 > $report.rpt
report_tns -digits 3 >> $report.rpt
report_worst_slack -min -digits 3 >> $report.rpt
report_tns -min -digits 3 >> $report.rpt
report_checks -path_delay max -format end -endpoint_count 5 -group_path_count 5 >> $report.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report.paths.rpt
check_setup -verbose > $report.setup.rpt
