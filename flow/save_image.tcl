# -----------------------------------------------------------------------------
# save_image.tcl : picture of a layout from its DEF
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros over the pins, without the supply straps.
set options {
  {Nets/Power false}
  {Nets/Ground false}
}
set words {}
foreach option $options {
  lappend words -display_option $option
}
save_image -width 500 {*}$words $::env(IMAGE)
