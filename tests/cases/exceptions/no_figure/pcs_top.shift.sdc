# -----------------------------------------------------------------------------
# pcs_top.shift.sdc : scan-shift exceptions, cut down
# -----------------------------------------------------------------------------

create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# Each path from pclk to clk is bounded by one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
