# -----------------------------------------------------------------------------
# pcs_partition.func.sdc : hand-off constraints, mode func, corner SS
# -----------------------------------------------------------------------------
# A faulty hand-off file. It names mac_tx_sop, which the partition lacks, and
# gives the lane outputs no output delay.

create_clock -name clk -period 888.90 [get_ports {clk}]
set_clock_uncertainty -setup 25.00 clk
set_clock_uncertainty -hold 8.00 clk
set_propagated_clock [get_clocks {clk}]

set_case_analysis 0 [get_ports {scan_en}]

set inputs  [get_ports {rst_n test_mode mac_tx_valid mac_tx_sop mac_tx_port* mac_tx_data* mac_tx_ctrl* cfg_*
                        scan_in* lane_tx_ready* lane_rx_data* lane_rx_valid*}]
set outputs [get_ports {mac_tx_ready mac_rx_* sts_* scan_out*}]

set_input_delay  150.00 -clock [get_clocks {clk}] -max $inputs
set_input_delay  0.00   -clock [get_clocks {clk}] -min $inputs
set_output_delay 150.00 -clock [get_clocks {clk}] -max $outputs
set_output_delay 0.00   -clock [get_clocks {clk}] -min $outputs
