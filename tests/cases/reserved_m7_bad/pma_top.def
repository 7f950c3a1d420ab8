VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pma_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
NETS 3 ;
- bus_free
  + ROUTED M7 ( 80 1000 ) ( * 9000 ) ;
- bus_reserved
  + ROUTED M7 ( 208 1000 ) ( * 9000 ) ;
- bus_between
  + ROUTED M6 ( 2000 3000 ) ( 2064 * ) VIA67 ( * 6000 ) ;
END NETS
SPECIALNETS 1 ;
- VDD
  + ROUTED M7 32 ( 144 0 ) ( * 20000 )
    NEW M6 32 ( 400 5000 ) VIA67
    NEW M6 32 ( 464 5000 ) VIA67
  + USE POWER ;
END SPECIALNETS
END DESIGN
