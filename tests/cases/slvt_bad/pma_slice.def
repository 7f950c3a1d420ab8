VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pma_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW row_0 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 108 0 ) FS ;
- inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1458 0 ) FS ;
- nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 0 ) FS ;
- buf_0 BUFx2_ASAP7_75t_R + PLACED ( 1836 0 ) FS ;
- fill_0 FILLER_ASAP7_75t_SL + PLACED ( 2052 0 ) FS ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 108 270 ) N ;
- inv_1 INVx1_ASAP7_75t_SL + PLACED ( 1458 270 ) N ;
- nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 270 ) N ;
- buf_1 BUFx2_ASAP7_75t_L + PLACED ( 1836 270 ) N ;
- buf_2 BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
- fill_1 FILLER_ASAP7_75t_SL + PLACED ( 2052 270 ) N ;
END COMPONENTS
END DESIGN
