VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 76140 158760 ) ;
COMPONENTS 9 ;
    - u_tx.g_lane\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 540 576 ) FN ;
    - u_tx.g_lane\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 540 28656 ) FN ;
    - u_rx.g_lane\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 540 56736 ) FN ;
    - u_rx.g_lane\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 540 84816 ) FN ;
    - u_tx.g_lane\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 67240 576 ) N ;
    - u_tx.g_lane\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 67240 28656 ) N ;
    - u_rx.g_lane\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 67240 56736 ) N ;
    - u_rx.g_lane\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 67240 84816 ) FN ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 30000 80000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 38076 48 ) N ;
    - lane_tx_valid[0] + NET lane_tx_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 20000 158712 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -1000 -144 ) ( 1000 144 ) + FIXED ( 38070 5400 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
