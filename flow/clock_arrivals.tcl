# -----------------------------------------------------------------------------
# clock_arrivals.tcl : clock arrival at every sink of a routed layout
# -----------------------------------------------------------------------------

# =============================================================================
# Layout, one corner and parasitics
# =============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_worst_slack -max -digits 1

# =============================================================================
# Sinks
# =============================================================================

# Flops and SRAM clock pins are the sinks that the tree balances, spare flops
# included. Clock gate inputs are listed apart, because the gates sit a level
# up on purpose.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_full_name [get_cells [$inst getName]]]
  }
}

set sinks {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell ni $macros} {
    lappend sinks flop $pin
    if {[string match spare_* $cell]} {
      incr spares
    }
  }
}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  lappend sinks gate [get_pins -of_objects $cell -filter "name == CLK"]
}
foreach name $macros {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend sinks macro $pin
    }
  }
}

# =============================================================================
# Arrivals and slew, ps
# =============================================================================

# The slew is the worse edge at the pin, which the SRAM clock pins need
# against their view's characterized range.
set out [open $::env(OUT) w]
puts $out "kind\tpin\tearly\tlate\tslew"
set counts {flop 0 gate 0 macro 0}
foreach {kind pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set slew  [get_property $pin slew_max]
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f" $kind [get_full_name $pin] $early $late $slew]
  dict incr counts $kind
}
close $out
puts "clock arrivals: [dict get $counts flop] flops ($spares spare), [dict get $counts macro] SRAM clock pins\
  and [dict get $counts gate] clock gates written to $::env(OUT)"
