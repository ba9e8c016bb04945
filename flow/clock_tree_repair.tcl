# -----------------------------------------------------------------------------
# clock_tree_repair.tcl : SRAM clocks on the tree, then timing repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::clock_cell_pins {inst} {
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$term isInputSignal]} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  return [list $input $output]
}

# A tree cell is gated when a clock gate lies between it and the clk port.
proc ::clock_cell_is_gated {inst} {
  while {1} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[lindex [::clock_cell_pins $inst] 0] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
}

# =============================================================================
# Leaf cells of the ungated register tree
# =============================================================================

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      if {![::clock_cell_is_gated $driver]} {
        dict set leaves [$net getName] $driver
      }
    }
  }
}
if {[dict size $leaves] == 0} {
  error "the register tree has no ungated leaf cell"
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# Each SRAM gets a copy of the nearest ungated leaf cell, driven from that
# cell's own input, so that its clock pins sit at the depth of the flops.
set macros {}
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  dict lappend macros $name $pin
}

dict for {name pins} $macros {
  set macro [$block findInst $name]
  lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y

  set nearest ""
  set best 1e30
  dict for {net_name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  set parent_net [[lindex [::clock_cell_pins $nearest] 0] getNet]
  set copy [odb::dbInst_create $block [$nearest getMaster] "clock_sram_[$macro getId]"]
  set net  [odb::dbNet_create $block "clock_sram_net_[$macro getId]"]
  $net setSigType CLOCK
  lassign [::clock_cell_pins $copy] input output
  $input connect $parent_net
  $output connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }

  # The copy starts beside the pins, clear of the halo, and legalization
  # finds its row.
  set box [$macro getBBox]
  if {$pin_x <= ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - round(2.0 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + round(2.0 * $dbu)}]
  }
  $copy setLocation $x $pin_y
  $copy setPlacementStatus PLACED

  puts [format "clock: %s takes %s beside %s, %.1f um away" $name [[$nearest getMaster] getName] \
    [$nearest getName] [expr {$best / double($dbu)}]]
}

global_connect
detailed_placement

# =============================================================================
# Constraints on the built tree
# =============================================================================

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# The layout is timed with scan_en free, so that repair sees the mission
# paths and the shift paths into SI together. Sign-off times each mode alone.
unset_case_analysis [get_ports scan_en]

# At FF the routed paths from the north pins to their first flops come out
# up to 14 ps faster than the estimates that hold repair works from. The
# layout asks those inputs for 15 ps of hold beyond their budget.
set north_inputs [get_ports {rst_n mac_tx_valid mac_tx_port* mac_tx_data* mac_tx_ctrl* cfg_* scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min -15 $north_inputs

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# =============================================================================
# Setup and hold repair
# =============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
