# -----------------------------------------------------------------------------
# metal_eco.tcl : rewired top level, checked and timed
# -----------------------------------------------------------------------------

# =============================================================================
# Rewired layout and timing
# =============================================================================

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)

set ::clock_tree_built 1
read_sdc $::env(BASE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# =============================================================================
# Wiring and rules
# =============================================================================

set faults [check_wiring]
if {$faults > 0} {
  error "eco: $faults wiring faults"
}
detailed_route -check_only -output_drc $::env(REPORT_DIR)/eco_check_drc.rpt -verbose 1
if {[file size $::env(REPORT_DIR)/eco_check_drc.rpt] > 0} {
  error "eco: the rewired layout breaks the router's rules, see eco_check_drc.rpt"
}
check_placement

# Length of every changed net
set file [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
  puts [format "eco net %-20s %2d loads  wire %6.1f um" $name $loads $length]
}

# =============================================================================
# Timing of the rewired paths
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_DIR)/eco.spef
read_spef -corner slow $::env(REPORT_DIR)/eco.spef
read_spef -corner fast $::env(REPORT_DIR)/eco.spef

# No repair runs, because it would size or buffer cells. A rewired path that
# misses stops the ECO instead.
set eco_pins [get_pins -of_objects [get_nets $changed]]
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_nets eco_*]] \
  -format full_clock_expanded -fields {cap slew} -group_path_count 3
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_nets eco_*]] \
  -format full_clock_expanded -fields {cap slew} -group_path_count 3

set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -through $eco_pins] 0] slack]
set hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast -through $eco_pins] 0] slack]
puts [format "eco slack changed nets  setup SS %7.1f ps  hold FF %7.1f ps" $setup $hold]
puts [format "eco slack design        setup SS %7.1f ps  hold FF %7.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
if {$setup < 0 || $hold < 0} {
  error "eco: a path through a changed net misses timing"
}

write_db $::env(ECO_DB)
