# Release 1.2: spare cells that hold the chip selects off while test_mode is 1
#
# One line per pin that the metal-only ECO connects anew: the pin, then the output pin whose net it joins,
# or old:MACRO/PIN for the net that the macro pin was on in the kit-update layout. Every spare input that
# is not listed stays on its group's tie cell. test_mode comes from the nearest net of its repaired tree
# along the north edge (load_slew*), and each face group re-drives it with its own buf_4.
#
# pin                              source

# map_hi port 0 and the APB channel down to map_lo port 0
spare_map_hi_p0_buf_12/A           load_slew11022/X
spare_map_hi_p0_or2_8/A            old:u_map_hi.u_sram/csb0
spare_map_hi_p0_or2_8/B            spare_map_hi_p0_buf_12/X
u_map_hi.u_sram/csb0               spare_map_hi_p0_or2_8/X
spare_grid_apb_north_buf_12/A      spare_map_hi_p0_buf_12/X
spare_grid_apb_middle_buf_12/A     spare_grid_apb_north_buf_12/X
spare_grid_apb_south_buf_12/A      spare_grid_apb_middle_buf_12/X
spare_map_lo_p0_buf_12/A           spare_grid_apb_south_buf_12/X
spare_map_lo_p0_or2_8/A            old:u_map_lo.u_sram/csb0
spare_map_lo_p0_or2_8/B            spare_map_lo_p0_buf_12/X
u_map_lo.u_sram/csb0               spare_map_lo_p0_or2_8/X

# queue1 port 0 and the column channel down to queue0 port 0, with both map port-1 faces
spare_queue1_p0_buf_12/A           load_slew16764/X
spare_queue1_p0_or2_8/A            old:u_queue1.u_sram/csb0
spare_queue1_p0_or2_8/B            spare_queue1_p0_buf_12/X
u_queue1.u_sram/csb0               spare_queue1_p0_or2_8/X
spare_grid_column_north_buf_12/A   spare_queue1_p0_buf_12/X
spare_map_hi_p1_buf_12/A           spare_grid_column_north_buf_12/X
spare_map_hi_p1_or2_8/A            old:u_map_hi.u_sram/csb1
spare_map_hi_p1_or2_8/B            spare_map_hi_p1_buf_12/X
u_map_hi.u_sram/csb1               spare_map_hi_p1_or2_8/X
spare_grid_column_middle_buf_12/A  spare_map_hi_p1_buf_12/X
spare_map_lo_p1_buf_12/A           spare_grid_column_middle_buf_12/X
spare_map_lo_p1_or2_8/A            old:u_map_lo.u_sram/csb1
spare_map_lo_p1_or2_8/B            spare_map_lo_p1_buf_12/X
u_map_lo.u_sram/csb1               spare_map_lo_p1_or2_8/X
spare_grid_column_south_buf_12/A   spare_map_lo_p1_buf_12/X
spare_queue0_p0_buf_12/A           spare_grid_column_south_buf_12/X
spare_queue0_p0_or2_8/A            old:u_queue0.u_sram/csb0
spare_queue0_p0_or2_8/B            spare_queue0_p0_buf_12/X
u_queue0.u_sram/csb0               spare_queue0_p0_or2_8/X

# queue column A's port-1 faces, down the bay's west edge
spare_queue1_p1_buf_12/A           load_slew16763/X
spare_queue1_p1_or2_8/A            old:u_queue1.u_sram/csb1
spare_queue1_p1_or2_8/B            spare_queue1_p1_buf_12/X
u_queue1.u_sram/csb1               spare_queue1_p1_or2_8/X
spare_queue0_p1_buf_12/A           spare_queue1_p1_buf_12/X
spare_queue0_p1_or2_8/A            old:u_queue0.u_sram/csb1
spare_queue0_p1_or2_8/B            spare_queue0_p1_buf_12/X
u_queue0.u_sram/csb1               spare_queue0_p1_or2_8/X

# queue column B's port-1 faces, down the bay's east edge
spare_queue3_p1_buf_12/A           load_slew11013/X
spare_queue3_p1_or2_8/A            old:u_queue3.u_sram/csb1
spare_queue3_p1_or2_8/B            spare_queue3_p1_buf_12/X
u_queue3.u_sram/csb1               spare_queue3_p1_or2_8/X
spare_queue2_p1_buf_12/A           spare_queue3_p1_buf_12/X
spare_queue2_p1_or2_8/A            old:u_queue2.u_sram/csb1
spare_queue2_p1_or2_8/B            spare_queue2_p1_buf_12/X
u_queue2.u_sram/csb1               spare_queue2_p1_or2_8/X

# queue3 port 0 and the east channel down to queue2 port 0
spare_queue3_p0_buf_12/A           load_slew11011/X
spare_queue3_p0_or2_8/A            old:u_queue3.u_sram/csb0
spare_queue3_p0_or2_8/B            spare_queue3_p0_buf_12/X
u_queue3.u_sram/csb0               spare_queue3_p0_or2_8/X
spare_grid_east_north_buf_12/A     spare_queue3_p0_buf_12/X
spare_grid_east_middle_buf_12/A    spare_grid_east_north_buf_12/X
spare_grid_east_south_buf_12/A     spare_grid_east_middle_buf_12/X
spare_queue2_p0_buf_12/A           spare_grid_east_south_buf_12/X
spare_queue2_p0_or2_8/A            old:u_queue2.u_sram/csb0
spare_queue2_p0_or2_8/B            spare_queue2_p0_buf_12/X
u_queue2.u_sram/csb0               spare_queue2_p0_or2_8/X
