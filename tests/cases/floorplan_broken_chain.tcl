# expect: chains
# One scan flop loses its scan input, which cuts its chain in two.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 3_4_detail_place
foreach inst [[block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}
write_db $::env(CASE_DB)
