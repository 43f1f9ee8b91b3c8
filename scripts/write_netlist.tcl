# Verilog netlist of a saved stage, for gate-level simulation and equivalence

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_db $::env(NETLIST_DB)

# ports taken off, such as the scan outputs for the equivalence check
if {[info exists ::env(REMOVE_PORTS)]} {
    foreach pattern $::env(REMOVE_PORTS) {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
            }
        }
    }
}

# Taps, fill and decap have no logic, and the cell models have no module for some of them.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} [[$inst getMaster] getName]]} {
        lappend physical [[$inst getMaster] getName]
    }
}
set physical [lsort -unique $physical]
puts "netlist: leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST)
