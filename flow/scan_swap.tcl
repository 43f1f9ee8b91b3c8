# Scan swap: every flop becomes its scan twin, with SCE on scan_en; SCD waits for the stitch

source [file join [file dirname [info script]] load.tcl]

load_stage 2_3_pdn

set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create [block] scan_en]
    [[block] findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [[block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

# clock gates
# The RTL ties each gate's test enable to scan_en; a gate that misses it would stop its flops in shift.
set gates 0
foreach inst [[block] getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    incr gates
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
        error "clock gate [$inst getName] has its SCE off scan_en"
    }
}

global_connect
puts "scan swap: $swapped flops, $gates clock gates on scan_en"

save_stage 3_1_scan_swap
