# -----------------------------------------------------------------------------
# pcs_top.shift.sdc : scan-shift constraints of the top level
# -----------------------------------------------------------------------------
# Units are ps and fF.

# =============================================================================
# Clocks
# =============================================================================

set shift_period 5000

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# =============================================================================
# Mode
# =============================================================================

# test_mode is held at 1 because the tester keeps it there for the whole
# test. It bypasses both reset synchronizers, so rst_n and presetn act on the
# registers behind them directly, and it holds the bridge's crossings still.
# scan_en takes no case analysis. It is timed as a data input into every
# scan flop's SE pin and clock gate, and the paths into SI and into D are
# both timed at the shift period, which covers the change from shift to
# capture.
set_case_analysis 1 [get_ports test_mode]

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

# Every output takes the tester's 4 fF here, the lane outputs too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# =============================================================================
# Crossings between clk and pclk
# =============================================================================

# clk and pclk are asynchronous in the design, and the test program pulses
# them in separate capture cycles, as for any two asynchronous domains. No
# chain mixes them, so a shift cycle moves no data between them. Each path
# from one to the other is bounded by one shift period. Most of these paths
# start at scan_en, which is timed on both clocks (see the pclk budgets
# below), so the scan enable pins of each domain are also reached from the
# other domain's clock. Each of those pins is timed in full on its own
# clock. The rest carry the APB bridge's held access word into the bridge
# core's command and scratch registers, and the core's held response into
# prdata and pslverr.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# No hold check between the two, because no capture cycle pulses both.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# =============================================================================
# Port budgets on clk
# =============================================================================

# The tester owns 2000 ps of the 5 ns period on every port.

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Chain 15 holds the pclk flops alone, so its two ports are timed on pclk.
set clk_scan_inputs  [lsearch -all -inline -not -exact [get_ports scan_in*] [get_ports {scan_in[15]}]]
set clk_scan_outputs [lsearch -all -inline -not -exact [get_ports scan_out*] [get_ports {scan_out[15]}]]

set core_inputs  [concat [get_ports {rst_n mac_tx_valid* mac_tx_port* mac_tx_data* mac_tx_ctrl* lane_tx_ready*
                                     lane_rx_data* lane_rx_valid* scan_en test_mode}] $clk_scan_inputs]
set core_outputs [concat [get_ports {mac_tx_ready* mac_rx_* lane_tx_data* lane_tx_valid* lane_rx_slip*}] \
                         $clk_scan_outputs]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# =============================================================================
# Port budgets on pclk
# =============================================================================

set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {presetn paddr* psel penable pwrite pwdata* scan_in[15]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[15]}]
set_input_delay  {*}$apb_outside -max 2000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# scan_en also drives the SE pins of the pclk flops. Launched on clk alone,
# those paths would fall under the crossing bounds above and lose their hold
# check, so scan_en is timed on pclk as well.
set_input_delay  {*}$apb_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_outside -min 0    -add_delay [get_ports scan_en]

# =============================================================================
# Resets
# =============================================================================

# With test_mode at 1 the bypass takes rst_n and presetn past their
# synchronizers to the registers behind them (band_reset, bridge_core_reset
# and the APB bridge's registers), so each reset is an ordinary tester input
# here, timed for setup and hold by the port budgets above.
