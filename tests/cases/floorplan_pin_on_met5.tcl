# expect: layers
# The cluster_ready pin drawn on met5.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 3_4_detail_place
set bterm [[block] findBTerm cluster_ready]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x0 [$box xMin]
set y0 [$box yMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met5] $x0 $y0 [expr {$x0 + [dbu 1.6]}] [expr {$y0 + [dbu 1.6]}]
$pin setPlacementStatus PLACED
write_db $::env(CASE_DB)
