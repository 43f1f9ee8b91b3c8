# expect: supplies
# The map macro's vccd1 is left off VPWR.
source [file join $::env(FLOW_DIR) load.tcl]
load_stage 3_1_scan_swap
[[[block] findInst u_map_lo.u_sram] findITerm vccd1] disconnect
write_db $::env(CASE_DIR)/3_1_scan_swap.odb
