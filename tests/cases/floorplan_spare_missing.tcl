# expect: spares: group spare_queue2_p1 is missing
# stage: 5_1_global_route
# The spare group at queue 2's port-1 face is taken out.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 5_1_global_route
[[block] findNet spare_queue2_p1_lo] setDoNotTouch 0
foreach inst [[block] getInsts] {
    if {[string match spare_queue2_p1_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
write_db $::env(CASE_DB)
