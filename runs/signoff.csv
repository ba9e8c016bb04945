name,figure,value
pcs_partition,bench_cycles,48280
pcs_partition,bench_port_rate_1g25_mbps,2494.8
pcs_partition,bench_port_rate_mbps,2497.6
pcs_partition,bench_rx_latency_cycles,5
pcs_partition,bench_tx_latency_cycles,4
pcs_partition,cell_area_um2,5271.69
pcs_partition,core_area_um2,11956.2
pcs_partition,die_area_um2,12210
pcs_partition,excepted_endpoints,0
pcs_partition,exceptions,1
pcs_partition,hold_slack_ns,0.005042
pcs_partition,period_ns,0.8889
pcs_partition,power_mw,37.6427
pcs_partition,setup_slack_ns,0.039116
pcs_partition,synth_cells,30393
pcs_partition,timed_endpoints,56826
pcs_partition,wire_length_um,202628
pcs_top,bench_cycles,48280
pcs_top,bench_port_rate_1g25_mbps,2494.8
pcs_top,bench_port_rate_mbps,2497.6
pcs_top,bench_rx_latency_cycles,5
pcs_top,bench_tx_latency_cycles,4
pcs_top,cell_area_um2,1651.43
pcs_top,core_area_um2,89111.1
pcs_top,die_area_um2,89864.9
pcs_top,excepted_endpoints,4778
pcs_top,exceptions,15
pcs_top,hold_slack_ns,0.004758
pcs_top,max_delays_ns,6.6889
pcs_top,period_ns,0.8889
pcs_top,power_mw,235.396
pcs_top,setup_slack_ns,0.032374
pcs_top,synth_cells,6730
pcs_top,timed_endpoints,28556
pcs_top,wire_length_um,103165
