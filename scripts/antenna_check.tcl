# Antenna check of a routed DEF in the open OpenROAD, the checker that sign-off uses

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set nets [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna check: $nets nets"
