VERSION 5.8 ;
DESIGN pcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 5535 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 99090 FS DO 5535 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_partition_0 pcs_partition + FIXED ( 5000 5000 ) N ;
    - u_partition_1 pcs_partition + FIXED ( 55000 5000 ) N ;
    - u_partition_2 pcs_partition + FIXED ( 105000 5000 ) N ;
    - u_partition_3 pcs_partition + FIXED ( 155000 5000 ) N ;
    - u_partition_4 pcs_partition + FIXED ( 205000 5000 ) N ;
    - u_partition_5 pcs_partition + FIXED ( 255000 5000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 540 42 ) N ;
    - mac_tx_valid[0] + NET mac_tx_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 99958 ) N ;
    - lane_tx_valid[0] + NET lane_tx_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 99958 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 80000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 25000 25000 ) N ;
END PINS
END DESIGN
