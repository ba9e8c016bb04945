# -----------------------------------------------------------------------------
# clock_tree_repair.tcl : SRAM clock gates on the tree, then timing repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Register tree nets
# =============================================================================

# Nets of the ungated tree, from the clk port through buffers alone. A net
# behind an inverter or a clock gate is no place for a macro gate.
set root [[$block findBTerm clk] getNet]
set tree_nets [list $root]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach term [[lindex $tree_nets $index] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
    if {![get_property $cell is_buffer]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend tree_nets [$other getNet]
      }
    }
  }
}

# =============================================================================
# Flop arrivals
# =============================================================================

estimate_parasitics -placement

# Late arrival, which the slow corner sets
proc ::late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend flop_pins $pin
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins {::late_arrival $pin}]] / [llength $flop_pins]}]
puts [format "clock: %d flops, mean late arrival %.1f ps" [llength $flop_pins] $flop_mean]

# =============================================================================
# SRAM clock gates on the tree
# =============================================================================

# Each gate joins the tree net near it whose arrival, plus the gate's own
# delay, lands its macro pin nearest the flops' mean. A late macro pin
# counts twice as much as an early one, because it delays the read data and
# asks more hold of the macro's inputs, which need about 50 ps. The three
# best nets by that guess are tried on the timer, and the best is kept.
# The reach must take in a net above the leaves from either stack. A leaf
# arrives with the flops, so a gate on one lands its pin 33 to 49 ps late at
# SS. The nearest such nets lay 25.0 to 28.9 um from some gates, and with a
# reach of 25 um those gates had leaves alone. 50 um reaches past the middle
# of the core.
set reach       [expr {50 * $dbu}]
set gate_delay  60.0
set late_weight 2.0

proc ::macro_pin_cost {arrival target weight} {
  set error [expr {$arrival - $target}]
  return [expr {$error > 0 ? $weight * $error : -$error}]
}

set offsets {}
foreach entry $::macro_gate_names {
  lassign $entry gate_name clock_pin
  set gate [$block findInst $gate_name]
  $gate setDoNotTouch 0
  set clock_term [$gate findITerm $clock_pin]
  lassign [$clock_term getAvgXY] found gate_x gate_y
  set output_term ""
  foreach term [$gate getITerms] {
    if {[$term isOutputSignal]} {
      set output_term $term
    }
  }
  set macro_pin ""
  foreach term [[$output_term getNet] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set macro_pin [sta::db_to_sta_pin $term]
    }
  }
  set clock_sta_pin [sta::db_to_sta_pin $clock_term]

  # Nets within reach, each by its nearest pin's arrival
  set guesses {}
  foreach net $tree_nets {
    set nearest ""
    set best 1e30
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $term
      }
    }
    if {$nearest eq "" || $best > $reach} {
      continue
    }
    set arrival [::late_arrival [sta::db_to_sta_pin $nearest]]
    lappend guesses [list [::macro_pin_cost [expr {$arrival + $gate_delay}] $flop_mean $late_weight] $net]
  }
  if {![llength $guesses]} {
    error "no register tree net within [expr {$reach / $dbu}] um of $gate_name"
  }

  # Trials on the timer
  set chosen ""
  set chosen_cost 1e30
  foreach guess [lrange [lsort -real -index 0 $guesses] 0 2] {
    set net [lindex $guess 1]
    $clock_term connect $net
    estimate_parasitics -placement
    set arrival [::late_arrival $macro_pin]
    set cost [::macro_pin_cost $arrival $flop_mean $late_weight]
    if {$cost < $chosen_cost} {
      set chosen $net
      set chosen_cost $cost
      set chosen_arrival $arrival
      set chosen_delay [expr {$arrival - [::late_arrival $clock_sta_pin]}]
    }
    $clock_term disconnect
  }
  $clock_term connect $chosen
  $gate setDoNotTouch 1
  set gate_delay $chosen_delay
  lappend offsets [expr {$chosen_arrival - $flop_mean}]
  puts [format "clock: %s joins %s, %s at %.1f ps (%+.1f ps from the flops' mean)" $gate_name [$chosen getName] \
    [get_full_name $macro_pin] $chosen_arrival [expr {$chosen_arrival - $flop_mean}]]
}
estimate_parasitics -placement
puts [format "clock: SRAM clock pins %+.1f to %+.1f ps from the flops' mean" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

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

# Threshold swaps toward the view's period
# Only threshold swaps are allowed here. They keep each cell's footprint, so
# the margin costs leakage and no area. An end that swaps cannot bring to the
# margin does not stop the others (tools/swap_options.tcl).
source [file join $::env(PROJECT_DIR) tools swap_options.tcl]
swap_options_on
repair_timing -setup -setup_margin $::env(SETUP_SWAP_MARGIN) -sequence vt_swap -verbose
swap_options_off

source [file join $::env(PROJECT_DIR) flow pcs_partition hold_cells.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
