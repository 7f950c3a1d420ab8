VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pma_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 255528 633150 ) ;
COMPONENTS 5 ;
- u_slice0 pma_slice + FIXED ( 44976 483456 ) N ;
- u_slice1 pma_slice + FIXED ( 44976 322560 ) N ;
- u_slice2 pma_slice + FIXED ( 44976 157664 ) N ;
- u_slice3 pma_slice + FIXED ( 44976 768 ) N ;
- u_fit pma_fit + FIXED ( 177408 493824 ) N ;
END COMPONENTS
END DESIGN
