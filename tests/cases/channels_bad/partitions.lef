VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pma_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120.474 BY 149.07 ;
END pma_slice

MACRO pma_fit
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 72.036 BY 138.78 ;
END pma_fit

END LIBRARY
