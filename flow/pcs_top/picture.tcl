# -----------------------------------------------------------------------------
# picture.tcl : picture of the placed top from its DEF
# -----------------------------------------------------------------------------

# The die is about 3:1 and the north band under 4 um tall, so the picture is
# wide enough to show the band's cells.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 2400 $::env(IMAGE)
