# -----------------------------------------------------------------------------
# eco_wiring.tcl : wiring check of the rewired top
# -----------------------------------------------------------------------------

# Opens, dead ends, rings and overlaps, by metal alone
set faults [check_wiring]
if {$faults > 0} {
  error "eco: $faults wiring faults"
}
