# Well taps, within 15 um of every cell along both wells

source [file join [file dirname [info script]] load.tcl]

load_stage 2_1_floorplan

# Taps stand 28 um apart in a row and alternate by 14 um from row to row.
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 -halo_width_x 2 -halo_width_y 2

save_stage 2_2_tapcell
