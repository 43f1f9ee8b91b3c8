# expect: spares: 350 spare cells stand before global route
# The spare groups go in at detailed placement, where the tree builder and the repairs would see them.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 3_4_detail_place
source [file join $::env(FLOW_DIR) spares.tcl]
write_db $::env(CASE_DB)
