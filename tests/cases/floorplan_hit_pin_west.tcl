# expect: pins
# One hit input moved onto the west edge.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 3_4_detail_place
set pin [lindex [[[block] findBTerm {hit0_data[5]}] getBPins] 0]
set box [$pin getBBox]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [[block] findBTerm {hit0_data[5]}]]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met3] 0 [dbu 300] $height [expr {[dbu 300] + $width}]
$pin setPlacementStatus PLACED
write_db $::env(CASE_DB)
