VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 20.0 BY 10.0 ;
END fakeregfile_64x64
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.4 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
