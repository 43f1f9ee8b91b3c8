VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - kept_gate sky130_fd_sc_hd__nand2_1 + PLACED ( 1000 2720 ) N ;
    - old_mux sky130_fd_sc_hd__mux4_1 + PLACED ( 4000 2720 ) N ;
    - old_delay sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 12000 2720 ) N ;
END COMPONENTS
END DESIGN
