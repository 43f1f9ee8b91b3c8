# expect: keepout
# The soft blockages at the channel mouths are gone.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 3_4_detail_place
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
write_db $::env(CASE_DB)
