VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO line_decoder
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 100 ;
END line_decoder

END LIBRARY
