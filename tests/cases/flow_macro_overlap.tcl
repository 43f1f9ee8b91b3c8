# expect: macros
# u_queue3 is moved down onto u_queue2.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 3_1_scan_swap
set lower [[block] findInst u_queue2.u_sram]
set upper [[block] findInst u_queue3.u_sram]
$upper setPlacementStatus PLACED
$upper setLocation [[$lower getBBox] xMin] [expr {[[$lower getBBox] yMin] + [dbu 100]}]
$upper setPlacementStatus FIRM
write_db $::env(CASE_DIR)/3_1_scan_swap.odb
