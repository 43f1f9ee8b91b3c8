# expect: spares: spare_grid_bay_middle_nand2_2/B is not tied
# stage: 5_1_global_route
# One input of a spare gate in the bay loses its tie.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 5_1_global_route
set gate [[block] findInst spare_grid_bay_middle_nand2_2]
$gate setDoNotTouch 0
[[block] findNet spare_grid_bay_middle_lo] setDoNotTouch 0
[$gate findITerm B] disconnect
write_db $::env(CASE_DB)
