# DEF of a saved stage, for the open tools and the early sign-off

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
