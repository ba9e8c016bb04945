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
pcs_top,bench_cycles,38562
pcs_top,bench_port_rate_mbps,2496
pcs_top,bench_tx_latency_cycles,4
pcs_top,cell_area_um2,2166.35
pcs_top,core_area_um2,89120.2
pcs_top,die_area_um2,89874
pcs_top,excepted_endpoints,458
pcs_top,exceptions,18
pcs_top,hold_slack_ns,0.00872
pcs_top,max_delays_ns,5.8889
pcs_top,period_ns,0.8889
pcs_top,power_mw,485.051
pcs_top,setup_slack_ns,0.066285
pcs_top,synth_cells,6540
pcs_top,timed_endpoints,17564
pcs_top,wire_length_um,107887
