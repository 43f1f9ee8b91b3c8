# Power grid: met1 rails, met4 straps over the cells, met5 straps across the block and onto the macros

source [file join [file dirname [info script]] load.tcl]

load_stage 2_2_tapcell

# supplies
# The macros' vccd1 and vssd1 join the cells' VPWR and VGND.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# standard-cell grid
# The met5 straps are the block's supply pins, where the chip's own straps land. Ten pairs span the core
# height, so that every channel between the macros is within reach of one.
set core [[block] getCoreArea]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set strap_pitch [expr {floor($core_height / 10.0 / 3.4) * 3.4}]
set strap_width 4.0

define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 6.9
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro grids
# Each SRAM brings its own met4 ring, which the met5 straps meet through via4.
define_pdn_grid -name sram -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} \
    -halo {2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_supplies

save_stage 2_3_pdn 1
