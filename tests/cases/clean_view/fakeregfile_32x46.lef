VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO fakeregfile_32x46
  CLASS BLOCK ;
  SIZE 6.080 BY 16.800 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.096 0.024 0.120 ;
    END
  END clk
END fakeregfile_32x46
END LIBRARY
