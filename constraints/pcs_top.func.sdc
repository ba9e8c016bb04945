# -----------------------------------------------------------------------------
# pcs_top.func.sdc : mission-mode constraints of the top level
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
set apb_period  10000

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# =============================================================================
# Mode
# =============================================================================

# Mission mode holds scan off and routes each reset through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs inside the partitions have a typical view only, so they take twice
# the cells' derate where the partitions are timed flat.
set sram_cells [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# =============================================================================
# Port drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 2.0 [get_ports {lane_tx_* lane_rx_*} -filter "direction == output"]

# =============================================================================
# Crossings between clk and pclk
# =============================================================================

# The APB bridge hands requests and acknowledges across by a four-phase
# handshake with held address and data. Each crossing is bounded by one core
# period so that the held word settles before the synchronized strobe.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# =============================================================================
# Port budgets on clk
# =============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# MAC buses, 400 ps outside because the switch core is across a long bus
set mac_inputs  [get_ports {mac_tx_valid* mac_tx_port* mac_tx_data* mac_tx_ctrl*}]
set mac_outputs [get_ports {mac_tx_ready* mac_rx_*}]
set_input_delay  {*}$core_outside -max 400 $mac_inputs
set_input_delay  {*}$core_outside -min 0   $mac_inputs
set_output_delay {*}$core_outside -max 400 $mac_outputs
set_output_delay {*}$core_outside -min 0   $mac_outputs

# Lanes, 320 ps outside because the SerDes wrappers abut
set lane_inputs  [get_ports {lane_tx_ready* lane_rx_data* lane_rx_valid*}]
set lane_outputs [get_ports {lane_tx_data* lane_tx_valid* lane_rx_slip*}]
set_input_delay  {*}$core_outside -max 320 $lane_inputs
set_input_delay  {*}$core_outside -min 0   $lane_inputs
set_output_delay {*}$core_outside -max 320 $lane_outputs
set_output_delay {*}$core_outside -min 0   $lane_outputs

# Scan, held off in this mode. No tester is attached in mission mode, so the
# scan ports take 100 ps outside, enough to keep each path bounded. The
# chains of partitions 3 to 5 end at partition 5, about 500 um from the west
# edge, and the buffered wire alone takes some 430 ps of the period.
set clk_scan_inputs  [lsearch -all -inline -not -exact [get_ports scan_in*] [get_ports {scan_in[15]}]]
set clk_scan_outputs [lsearch -all -inline -not -exact [get_ports scan_out*] [get_ports {scan_out[15]}]]
set_input_delay  {*}$core_outside -max 100 [concat [get_ports {scan_en test_mode}] $clk_scan_inputs]
set_input_delay  {*}$core_outside -min 0   [concat [get_ports {scan_en test_mode}] $clk_scan_inputs]
set_output_delay {*}$core_outside -max 100 $clk_scan_outputs
set_output_delay {*}$core_outside -min 0   $clk_scan_outputs

# The core reset is asynchronous at the pin and passes a two-stage
# synchronizer, so it is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# =============================================================================
# Port budgets on pclk
# =============================================================================

set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Scan chain 15 holds the APB bridge's pclk flops alone, so its two ports are
# timed on pclk, with the same 100 ps outside as the other scan ports.
set_input_delay  {*}$apb_outside -max 100 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0   [get_ports {scan_out[15]}]

# The APB reset is asynchronous at the pin and passes a two-stage
# synchronizer to pclk, so it is bounded to one core period and has no hold
# check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
