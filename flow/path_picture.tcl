# -----------------------------------------------------------------------------
# path_picture.tcl : worst setup path against the spare clusters
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# =============================================================================
# Worst path from sign-off's setup report
# =============================================================================

# The first path of the report is the worst. Its cells are named in the
# lines that end with a pin and its cell type, and the clock buffers are
# left out.
set report [open $::env(SETUP_REPORT)]
set path_cells {}
set started 0
while {[gets $report line] >= 0} {
  if {[string match Startpoint:* $line]} {
    if {$started} {
      break
    }
    set started 1
  }
  if {[string match "*data arrival time*" $line]} {
    break
  }
  if {[regexp {\s(\S+)/[A-Z0-9]+ \(\S+\)$} $line -> cell] && ![string match clkbuf* $cell]} {
    set name [string map {[ \\[ ] \\]} $cell]
    if {$name ni $path_cells && [$block findInst $name] ne "NULL"} {
      lappend path_cells $name
    }
  }
}
close $report
# An error would leave the graphical session open, so a fault exits.
if {[llength $path_cells] < 2} {
  puts "path_picture: no path in $::env(SETUP_REPORT)"
  exit 1
}

# =============================================================================
# Marks
# =============================================================================

# Highlighting needs the graphical session, so this script runs under a
# virtual display and ends with exit.
select -type Inst -name spare_* -highlight 0
# The layout keeps bus brackets escaped, and the selection takes a pattern,
# so every bracket and escape is matched by a single-character wildcard.
foreach name $path_cells {
  if {[select -type Inst -name [regsub -all {[][\\*?]} $name ?] -highlight 1] != 1} {
    puts "path_picture: $name is not marked alone"
    exit 1
  }
}
puts "path_picture: [llength $path_cells] path cells marked, from [lindex $path_cells 0] to [lindex $path_cells end]"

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
