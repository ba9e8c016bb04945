# -----------------------------------------------------------------------------
# picture.tcl : rewired spares and changed nets of the ECO
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set file [open $::env(CHANGED_NETS)]
set nets [split [string trim [read $file]] \n]
close $file

# =============================================================================
# Marks
# =============================================================================

# Highlighting needs the graphical session, so this script runs under a
# virtual display and ends with exit. The spares that the change uses go in
# the first colour and the changed nets in the second.
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco_picture: no net $name"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && ![string match spare_*_ti* [$inst getName]]} {
      select -type Inst -name [$inst getName] -highlight 0
    }
  }
  select -type Net -name $name -highlight 1
}
puts "eco_picture: [llength $nets] nets marked"

# The view spans the west cluster and the bridge core's registers.
set area {0 144 26 170}
gui::fit
save_image -area $area -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE)
exit
