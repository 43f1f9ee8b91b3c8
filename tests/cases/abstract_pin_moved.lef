# As abstract.lef, with scan_out[4] moved 3.4 um north along the east edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lomnica_clu
  FOREIGN lomnica_clu 0 0 ;
  CLASS BLOCK ;
  SIZE 2582.58 BY 1047.2 ;
  PIN apb_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.093325 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.400000 LAYER met3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.196500 LAYER met3 ;
    ANTENNAMAXAREACAR 19.575191 LAYER met3 ;
    ANTENNAMAXSIDEAREACAR 98.882952 LAYER met3 ;
    ANTENNAMAXCUTCAR 0.465140 LAYER via3 ;
    PORT
      LAYER met3 ;
        RECT  0 629.19 0.8 629.49 ;
    END
  END apb_addr[10]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.114100 LAYER met2 ;
    ANTENNAPARTIALMETALAREA 28.265500 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 27.055800 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.507500 LAYER met2 ;
    ANTENNAPARTIALMETALSIDEAREA 151.216000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 144.768000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via2 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.852000 LAYER met4 ;
    ANTENNAMAXAREACAR 32.833686 LAYER met4 ;
    ANTENNAMAXSIDEAREACAR 174.975939 LAYER met4 ;
    ANTENNAMAXCUTCAR 0.154226 LAYER via4 ;
    PORT
      LAYER met2 ;
        RECT  1549.9 1046.715 1550.04 1047.2 ;
    END
  END clk
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.114100 LAYER met3 ;
    ANTENNAPARTIALMETALAREA 0.480300 LAYER met4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.160000 LAYER met3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.032000 LAYER met4 ;
    ANTENNAPARTIALCUTAREA 0.040000 LAYER via3 ;
    ANTENNADIFFAREA 1.590400 LAYER met4 ;
    PORT
      LAYER met3 ;
        RECT  2581.78 486.39 2582.58 486.69 ;
    END
  END scan_out[4]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  555.34 16.7 1274.54 20.7 ;
        RECT  58.54 20.1 529.34 24.1 ;
        RECT  1852.54 26.9 2544.14 30.9 ;
        RECT  996.94 1016.3 1108.94 1020.3 ;
        RECT  638.14 1016.3 860.54 1020.3 ;
        RECT  44.74 1016.3 556.94 1020.3 ;
        RECT  2580.98 1003.38 2582.58 1007.38 ;
        RECT  0 1003.38 1.6 1007.38 ;
        RECT  0 1003.38 2582.58 1007.38 ;
        RECT  2580.98 901.38 2582.58 905.38 ;
        RECT  0 901.38 1.6 905.38 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  0 0 2582.58 1047.2 ;
    LAYER pwell ;
     RECT  0 0 2582.58 1047.2 ;
    LAYER li1 ;
     RECT  0 0 2582.58 1047.2 ;
    LAYER met1 ;
     RECT  0 0 2582.58 1047.2 ;
    LAYER met2 ;
     RECT  0 0 2582.58 1047.2 ;
    LAYER met3 ;
     RECT  0 0 2582.58 1047.2 ;
    LAYER met4 ;
     RECT  0 0 2582.58 1047.2 ;
    LAYER met5 ;
     RECT  0 0 2582.58 1047.2 ;
  END
END lomnica_clu
END LIBRARY
