# -----------------------------------------------------------------------------
# pcs_partition.shift.sdc : scan-shift constraints of one partition
# -----------------------------------------------------------------------------
# Units are ps and fF.

# =============================================================================
# Clocks
# =============================================================================

set shift_period 5000

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

# scan_en takes no case analysis. It is timed as a data input into every
# scan flop's SE pin and clock gate, and the paths into SI and into D are
# both timed at the shift period, which covers the change from shift to
# capture. test_mode reaches no logic in the partition.

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# =============================================================================
# Port drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 2.0 [get_ports {lane_tx_* lane_rx_*} -filter "direction == output"]

# =============================================================================
# Port budgets on clk
# =============================================================================

# The tester owns 2000 ps outside the top. Chains pass from partition to
# partition across the top, and scan_en runs along the top's trunk from the
# west edge, which adds up to 500 ps of wire and repeaters, so the partition
# gives 2500 ps outside to every port.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 2500 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0    $outputs
