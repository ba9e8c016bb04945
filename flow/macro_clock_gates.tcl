# -----------------------------------------------------------------------------
# macro_clock_gates.tcl : clock gates that drive the SRAM clock pins
# -----------------------------------------------------------------------------

# Each entry is {gate macro pin}: the cell whose output drives a clock pin of
# a block, the block and the pin's name. A macro clock pin must be driven by
# one clock gate of drive 4 or more and nothing else, because that gate alone
# gives the macro its characterized edge.
proc ::macro_clock_gates {} {
  set gates {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach term [$macro getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      if {![sta::is_clock [sta::db_to_sta_pin $term]]} {
        continue
      }
      set pin_name "[$macro getName]/[[$term getMTerm] getName]"
      set net [$term getNet]
      set drivers {}
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        } else {
          incr loads
        }
      }
      if {[llength $drivers] != 1 || $loads != 1 || [llength [$net getBTerms]] > 0} {
        error "$pin_name is not driven by one cell alone"
      }
      set gate [lindex $drivers 0]
      set master [[$gate getMaster] getName]
      if {![regexp {^ICGx(\d+)} $master -> drive] || $drive < 4} {
        error "$pin_name is driven by $master, expected a clock gate of drive 4 or more"
      }
      lappend gates [list $gate $macro [[$term getMTerm] getName]]
    }
  }
  if {[llength $gates] != 16} {
    error "found [llength $gates] SRAM clock gates, expected 16"
  }
  return $gates
}
