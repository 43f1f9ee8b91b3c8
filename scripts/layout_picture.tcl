# Layout picture of a saved stage, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}] $::env(PICTURE)
