# -----------------------------------------------------------------------------
# routed_wide.def : two spare clusters on a 40 x 20 um die, cut down
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN pcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - spare_core00_nand NAND2xp33_ASAP7_75t_R + PLACED ( 12000 5000 ) N ;
    - spare_core00_inv INVx1_ASAP7_75t_R + PLACED ( 13000 5000 ) N ;
    - spare_core01_nand NAND2xp33_ASAP7_75t_R + PLACED ( 5000 15000 ) N ;
    - spare_core01_inv INVx1_ASAP7_75t_R
      + PLACED ( 19900 5000 ) FS ;
    - u_buffer INVx1_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
END COMPONENTS
END DESIGN
