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

source $::env(WIRING_HOOK)
drt::check_drc -output_file $::env(REPORT_DIR)/eco_check_drc.rpt
if {[file size $::env(REPORT_DIR)/eco_check_drc.rpt] > 0} {
  error "eco: the rewired layout breaks the design rules, see eco_check_drc.rpt"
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
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_nets eco_*]] \
  -format full_clock_expanded -fields {cap slew} -group_path_count 3
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_nets eco_*]] \
  -format full_clock_expanded -fields {cap slew} -group_path_count 3

set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -through $eco_pins] 0] slack]
set hold  [get_property [lindex [find_timing_paths -path_delay min -scenes fast -through $eco_pins] 0] slack]
puts [format "eco slack changed nets  setup SS %7.1f ps  hold FF %7.1f ps" $setup $hold]

# Worst of every path group
set design_setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -scenes slow] {
  get_property $path slack
}]]
set design_hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -scenes fast] {
  get_property $path slack
}]]
puts [format "eco slack design        setup SS %7.1f ps  hold FF %7.1f ps" $design_setup $design_hold]
if {$setup < 0 || $hold < 0} {
  error "eco: a path through a changed net misses timing"
}

write_db $::env(ECO_DB)
