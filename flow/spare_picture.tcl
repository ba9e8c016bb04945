# -----------------------------------------------------------------------------
# spare_picture.tcl : routed layout with the spare cells marked
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply pins of the top are its whole M9 mesh, which would hide the rest.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Highlighting needs the graphical session, so this script runs under a
# virtual display and ends with exit.
select -type Inst -name spare_* -highlight 0
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+\d+)_} [$inst getName] -> cluster]} {
    dict incr clusters $cluster
  }
}
puts "spare_picture: [dict size $clusters] clusters marked"

# Wires are left out, so that the cells and marks show.
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Nets/Signal false}
  {Nets/Clock false}
}
set words {}
foreach option $options {
  lappend words -display_option $option
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::fit
save_image -area $area -width $::env(WIDTH) {*}$words $::env(IMAGE)
exit
