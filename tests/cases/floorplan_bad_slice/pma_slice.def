VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pma_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 159894 134190 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2921 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2921 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2921 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2921 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - g_slot\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 1080 49104 ) FN ;
    - g_slot\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 23793 49104 ) N ;
    - g_slot\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 40513 49104 ) FN ;
    - g_slot\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 63226 49104 ) N ;
    - g_slot\[4\].u_sram.u_macro fakeram_256x128 + FIXED ( 79946 49104 ) N ;
    - g_slot\[5\].u_sram.u_macro fakeram_256x128 + FIXED ( 102659 49104 ) N ;
    - g_slot\[6\].u_sram.u_macro fakeram_256x128 + FIXED ( 119379 49104 ) FN ;
    - g_slot\[7\].u_sram.u_macro fakeram_256x128 + FIXED ( 142092 49104 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) FS ;
    - in_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - out_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - fill_0 INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - fill_1 INVx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - fill_2 INVx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - fill_3 INVx1_ASAP7_75t_R + PLACED ( 6480 1890 ) FS ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 48 2172 ) N ;
    - in_first + NET in_first + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -48 -12 ) ( 48 12 ) + FIXED ( 159846 2556 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -64 -16 ) ( 64 16 ) + FIXED ( 159830 2576 ) N ;
END PINS
NETS 3 ;
    - in_valid ( PIN in_valid ) ( in_valid_q D ) + USE SIGNAL ;
    - in_first ( PIN in_first ) ( in_valid_q SE ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( out_valid_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
