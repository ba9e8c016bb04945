# -----------------------------------------------------------------------------
# eco_picture.tcl : used spares and added wiring of the ECO
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Used spares, from the binding
set spares {}
set file [open $::env(BINDING)]
foreach line [split [read $file] \n] {
  set instance [lindex $line 0]
  if {[string match spare_* $instance] && $instance ni $spares} {
    lappend spares $instance
  }
}
close $file

set file [open $::env(CHANGED_NETS)]
set nets [split [string trim [read $file]] \n]
close $file

# =============================================================================
# Marks
# =============================================================================

# Highlighting needs the graphical session, so this script runs under a
# virtual display and ends with exit. The session exits with 0 on a fault,
# so a fault is printed for the rule to find. The DEF holds only the wiring
# that the ECO added to each changed net, so the net marks show that alone.
foreach name $spares {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco_picture: no instance $name"
    exit 1
  }
  select -type Inst -name $name -highlight 0
}
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    puts "eco_picture: no net $name"
    exit 1
  }
  select -type Net -name $name -highlight 1
}
puts "eco_picture: [llength $spares] spares and the added wiring of [llength $nets] nets marked"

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
gui::fit
save_image -area $::env(AREA) -width $::env(WIDTH) {*}$words $::env(IMAGE)
exit
