# -----------------------------------------------------------------------------
# cells.lef : sizes of the spare cells, cut down
# -----------------------------------------------------------------------------
VERSION 5.8 ;
MACRO NAND2xp33_ASAP7_75t_R
  SIZE 0.324 BY 0.27 ;
END NAND2xp33_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  SIZE 0.216 BY 0.27 ;
END INVx1_ASAP7_75t_R
END LIBRARY
