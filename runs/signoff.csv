name,figure,value
pcs_partition,bench_cycles,38562
pcs_partition,bench_port_rate_mbps,2496
pcs_partition,bench_tx_latency_cycles,4
pcs_partition,cell_area_um2,4898.46
pcs_partition,core_area_um2,11956.2
pcs_partition,die_area_um2,12210
pcs_partition,excepted_endpoints,0
pcs_partition,exceptions,2
pcs_partition,hold_slack_ns,0.010187
pcs_partition,period_ns,0.8889
pcs_partition,power_mw,79.0862
pcs_partition,setup_slack_ns,0.034536
pcs_partition,synth_cells,28149
pcs_partition,timed_endpoints,30012
pcs_partition,wire_length_um,190995
