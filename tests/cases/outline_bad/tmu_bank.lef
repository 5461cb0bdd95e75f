VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tmu_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 80 ;
END tmu_bank

END LIBRARY
