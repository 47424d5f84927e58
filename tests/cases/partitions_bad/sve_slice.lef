# ==============================================================================
# sve_slice.lef : outline of a small slice for the channel case
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sve_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
END sve_slice

END LIBRARY
