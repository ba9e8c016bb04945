# -----------------------------------------------------------------------------
# picture.tcl : picture of the top from its DEF
# -----------------------------------------------------------------------------

# The die is about 3:1 and the north band under 5 um tall, so the picture is
# wide enough to show the band's cells.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply pins are the whole M9 mesh, which would hide the rest.
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# AREA, as x1 y1 x2 y2 in um, draws one part of the die.
if {[info exists ::env(AREA)]} {
  save_image -area $::env(AREA) -width 2400 $::env(IMAGE)
} else {
  save_image -width 2400 $::env(IMAGE)
}
