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

# test_mode is left free as well, and each reset is also timed for hold as
# a tester input with no time outside. In test mode the bypass takes rst_n
# and presetn past their synchronizers to the registers behind them, and
# shift mode checks hold on those paths, which the mission mode's hold
# exception on each reset would otherwise hide from repair.
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside  -min 0 [get_ports presetn]

# scan_en also drives the SE pins of the APB bridge's pclk flops. Launched on
# clk alone, those paths fall under the clk to pclk hold exception, so
# scan_en is timed on pclk as well, as in shift mode.
set_input_delay {*}$apb_outside -max 100 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0   -add_delay [get_ports scan_en]

# Sign-off holds scan_en at 0 in the mission modes and times its paths for
# setup in shift mode alone, where the tester takes 2000 ps of the 5000 ps
# period. The layout gives them that same time after its own 100 ps at the
# port, so that repair does not size the east end's scan-enable wiring and
# flops for the mission period (review row R-110). Their hold is timed as
# before.
set_max_delay [expr {5000 - 2000 + 100}] -from [get_ports scan_en]

# Each mac_tx_valid pin feeds two retiming flops over up to 74 um of band
# wire, whose routed delay at FF came out up to 28 ps below the estimate that
# hold repair works from (run 47). The layout asks those six inputs for 30 ps
# of hold beyond their budget.
set_input_delay {*}$core_outside -min -30 [get_ports mac_tx_valid*]

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# =============================================================================
# Setup and hold repair
# =============================================================================

# Threshold swaps toward 800 ps. An end that swaps cannot bring to the
# margin does not stop the others (tools/swap_options.tcl).
source [file join $::env(PROJECT_DIR) tools swap_options.tcl]
swap_options_on
repair_timing -setup -setup_margin $::env(SETUP_SWAP_MARGIN) -sequence vt_swap -verbose
swap_options_off

source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# =============================================================================
# Port buffers
# =============================================================================

set port_stage clock_tree
source [file join [file dirname [info script]] port_buffers.tcl]
