# -----------------------------------------------------------------------------
# pcs_partition.func.sdc : mission-mode constraints of one partition
# -----------------------------------------------------------------------------
# Units are ps and fF.

# =============================================================================
# Clocks
# =============================================================================

# The speed grade's constraints set speed_grade_period and then read this
# file, which clears it again for the next read in the same session.
set core_period 888.9
if {[info exists speed_grade_period]} {
  set core_period $speed_grade_period
  unset speed_grade_period
}

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

# Mission mode holds scan off, so scan flops capture D and clock gates follow
# their enable. test_mode reaches no logic in the partition, which has no
# reset synchronizer, so it takes no case analysis here.
set_case_analysis 0 [get_ports scan_en]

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

# The budgets count outside the partition from the mean clock arrival at its
# registers, and are derived from the top level.
#
# MAC, configuration, status and reset pins face the top's retiming and
# register slices in the band just north of the partition:
#   clock to output of the top's flop at SS       80 ps
#   repeater and up to 20 um of wire               30 ps
#   partition clock pin against the top's mean    30 ps
#   margin                                         10 ps
#   total                                         150 ps
# The same 150 ps serves outputs, where the top's flop needs about 20 ps of
# setup. Inside, a path then has 888.9 - 150 - 25 = 714 ps, and the top's part
# of the same path stays within its 150 ps.
#
# Lane pins sit directly above the top's lane pins, 5 um from the die edge:
#   outside the top (specification)               320 ps
#   top port buffer and 5 um of wire               15 ps
#   partition clock pin against the top's mean    25 ps
#   total                                         360 ps
#
# Scan pins are timed like the MAC pins, because scan_en holds their paths
# off in this mode.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set north_inputs  [get_ports {rst_n mac_tx_valid mac_tx_port* mac_tx_data* mac_tx_ctrl* cfg_* scan_in*}]
set north_outputs [get_ports {mac_tx_ready mac_rx_* sts_* scan_out*}]
set lane_inputs   [get_ports {lane_tx_ready* lane_rx_data* lane_rx_valid*}]
set lane_outputs  [get_ports {lane_tx_data* lane_tx_valid* lane_rx_slip*}]

# MAC, configuration, status and scan
set_input_delay  {*}$outside -max 150 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 150 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# Lanes
set_input_delay  {*}$outside -max 360 $lane_inputs
set_input_delay  {*}$outside -min 0   $lane_inputs
set_output_delay {*}$outside -max 360 $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs

# Test
set_input_delay  {*}$outside -max 150 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en test_mode}]
