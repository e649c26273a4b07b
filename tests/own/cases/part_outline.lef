VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bf_part
  CLASS BLOCK ;
  SIZE 110.592 BY 166.32 ;
END bf_part

END LIBRARY
