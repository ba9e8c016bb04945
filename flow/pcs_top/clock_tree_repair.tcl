# -----------------------------------------------------------------------------
# clock_tree_repair.tcl : constraints on the built tree, then repair
# -----------------------------------------------------------------------------

# =============================================================================
# Constraints on the built tree
# =============================================================================

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# The layout is timed with scan_en free, so that repair sees the mission
# paths and the shift paths into SI together, hold at FF included. Sign-off
# times each mode alone.
unset_case_analysis [get_ports scan_en]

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
