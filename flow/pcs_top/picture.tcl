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

save_image -width 2400 $::env(IMAGE)
