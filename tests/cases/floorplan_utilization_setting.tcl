# expect: utilization
# setting: CORE_UTILIZATION=30
# The placed design held to a 30% setting that its outline was not made for.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 3_4_detail_place
write_db $::env(CASE_DB)
