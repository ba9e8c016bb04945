# -----------------------------------------------------------------------------
# clock_tree.tcl : clock wire estimate and SRAM clock pins before the tree
# -----------------------------------------------------------------------------

# =============================================================================
# Clock wires
# =============================================================================

# The tree is routed on M4 to M6, mostly on M5, whose resistance is well
# below the platform's clock estimate.
set_wire_rc -clock -layer M5

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder would give the SRAM clock pins a branch of their own and
# balance it apart from the flops. They leave the clock net here and are hung
# on the register tree once it is built (clock_tree_repair.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::sram_clock_pins {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$term getMTerm] getName]]
  $term disconnect
}

if {[llength $::sram_clock_pins] != 16} {
  error "found [llength $::sram_clock_pins] SRAM clock pins on clk, expected 16"
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
