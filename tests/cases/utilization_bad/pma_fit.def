VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pma_fit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW row_0 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 FS DO 40 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) FS ;
- inv_0 INVx1_ASAP7_75t_R + PLACED ( 1458 0 ) FS ;
- nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 1836 0 ) FS ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) N ;
- inv_1 INVx1_ASAP7_75t_R + PLACED ( 1458 270 ) N ;
- nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 1836 270 ) N ;
- tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 108 540 ) FS ;
- inv_2 INVx1_ASAP7_75t_R + PLACED ( 1458 540 ) FS ;
- nand_2 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
- fill_2 FILLER_ASAP7_75t_R + PLACED ( 1836 540 ) FS ;
- tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) N ;
- flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 108 810 ) N ;
- inv_3 INVx1_ASAP7_75t_R + PLACED ( 1458 810 ) N ;
- nand_3 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
- fill_3 FILLER_ASAP7_75t_R + PLACED ( 1836 810 ) N ;
END COMPONENTS
END DESIGN
