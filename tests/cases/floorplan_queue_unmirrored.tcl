# expect: orientation
# Queue column B left in R0, which shows its write face to the bay.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 3_4_detail_place
set inst [[block] findInst u_queue2.u_sram]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
write_db $::env(CASE_DB)
