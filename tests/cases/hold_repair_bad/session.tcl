# -----------------------------------------------------------------------------
# session.tcl : hold repair on a flop whose input net it may not buffer
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def [file join [file dirname [info script]] placed.def]

# The input misses hold by far more than resizing the flop can give, and
# its net is don't-touch, so repair cannot pad it.
create_clock -name clk -period 888.9 [get_ports clk]
set_input_delay -clock clk 0 [get_ports data_in]
set_clock_uncertainty -hold 100 [get_clocks clk]
set_dont_touch [get_nets data_in]

source [file join $::env(PROJECT_DIR) flow hold_repair.tcl]
estimate_parasitics -placement
repair_timing_helper
