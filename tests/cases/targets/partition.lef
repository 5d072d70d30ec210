VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hsr_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 2.000 ;
END hsr_partition

END LIBRARY
