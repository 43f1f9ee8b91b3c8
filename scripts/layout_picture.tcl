# Layout picture of a saved stage, from its DEF
#
# With KEEP_NETS (net names, * allowed) only those nets' wires are drawn, over the cells and macros, so
# that the routes of a change stand out.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

if {[info exists ::env(KEEP_NETS)] && $::env(KEEP_NETS) ne ""} {
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        set keep 0
        foreach pattern $::env(KEEP_NETS) {
            if {[string match $pattern [$net getName]]} {
                set keep 1
            }
        }
        if {$keep} {
            incr kept
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    if {$kept == 0} {
        error "KEEP_NETS matches no net"
    }
    puts "picture: wires of $kept nets"
}

set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach control $::env(PICTURE_HIDE) {
        lappend options -display_option [list $control false]
    }
}
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}] {*}$options $::env(PICTURE)
