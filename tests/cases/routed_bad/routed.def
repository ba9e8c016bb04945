VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3080 3080 ) ;
COMPONENTS 12 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 540 810 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 540 1350 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1890 540 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2052 540 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 1890 810 ) N ;
    - inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 2052 810 ) N ;
    - inverter_4 INVx1_ASAP7_75t_SL + PLACED ( 1890 1080 ) N ;
    - inverter_5 INVx1_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 2214 540 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 2214 810 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
