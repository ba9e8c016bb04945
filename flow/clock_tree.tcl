# -----------------------------------------------------------------------------
# clock_tree.tcl : clock wire estimate and SRAM gates before the tree
# -----------------------------------------------------------------------------

# =============================================================================
# Clock wires
# =============================================================================

# Clock wires are estimated as M5, because the tree is routed on M4 to M6,
# mostly on M5, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5

# =============================================================================
# SRAM clock gates
# =============================================================================

source [file join $::env(PROJECT_DIR) flow macro_clock_gates.tcl]

# Each gate leaves the clock net before the tree is built, and
# clock_tree_repair.tcl joins it to the tree net that lands its macro pin with
# the flops. A gate left on clk is a sink of the register tree, and the tree
# builder puts a buffer between the gate and its one macro pin. The
# don't-touch mark is lifted for the change alone, because a don't-touch cell
# keeps its connections.
set ::macro_gate_names {}
foreach entry [::macro_clock_gates] {
  set gate [lindex $entry 0]
  if {[$gate getPlacementStatus] ne "FIRM" || ![$gate isDoNotTouch]} {
    error "[$gate getName] is not fixed and don't-touch beside its macro"
  }
  set clock_term ""
  foreach term [$gate getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $term]]} {
      set clock_term $term
    }
  }
  if {$clock_term eq ""} {
    error "[$gate getName] has no clock input"
  }
  lappend ::macro_gate_names [list [$gate getName] [[$clock_term getMTerm] getName]]
  $gate setDoNotTouch 0
  $clock_term disconnect
  $gate setDoNotTouch 1
}
puts "clock: [llength $::macro_gate_names] SRAM clock gates held off the tree"
