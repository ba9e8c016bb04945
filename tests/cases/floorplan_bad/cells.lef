VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.360 BY 28.000 ;
END fakeregfile_64x64
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
END LIBRARY
