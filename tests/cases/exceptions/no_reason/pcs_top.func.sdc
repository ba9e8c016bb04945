# -----------------------------------------------------------------------------
# pcs_top.func.sdc : mission-mode exceptions, cut down
# -----------------------------------------------------------------------------

create_clock -name clk  -period 888.9 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Mission mode holds scan off.
set_case_analysis 0 [get_ports scan_en]

# The bridge hands held words across by a handshake, so each crossing is
# bounded by one core period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
