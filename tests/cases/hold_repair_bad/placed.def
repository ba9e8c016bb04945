VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW row_0 asap7sc7p5t 0 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- capture DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 1620 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2700 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 10800 1620 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( capture CLK ) ;
- data_in ( PIN data_in ) ( capture D ) ;
- data_out ( PIN data_out ) ( capture QN ) ;
END NETS
END DESIGN
