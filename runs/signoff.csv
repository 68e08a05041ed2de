name,figure,value
lane,bench_crossings_buses_a_latency_ns,28.8
lane,bench_crossings_buses_b_latency_ns,27.01
lane,bench_crossings_controls_a_latency_ns,27.2
lane,bench_crossings_controls_b_latency_ns,25.41
lane,bench_crossings_lanes_a_latency_ns,26.32
lane,bench_crossings_lanes_b_latency_ns,25.22
lane,bench_crossings_random_a_latency_ns,27.19
lane,bench_crossings_random_b_latency_ns,25.41
lane,bench_crossings_slow_a_latency_ns,28.8
lane,bench_crossings_slow_b_latency_ns,27.01
lane,bench_lane_gbps,40
lane,bench_late_join_latency_ns,23.06
lane,bench_late_join_settle_ns,3250
lane,bench_latency_ns,22.58
lane,bench_restart_deeper_ns,12.8
lane,bench_start_fill_max_deeper_ns,44.8
lane,bench_tx_a_first_header_cycles,19
lane,bench_tx_a_lane_gbps,40
lane,bench_tx_a_latency_ns,23.48
lane,bench_tx_a_refeed_ns,190.61
lane,bench_tx_b_first_header_cycles,19
lane,bench_tx_b_lane_gbps,40
lane,bench_tx_b_latency_ns,23.04
lane,bench_tx_b_refeed_ns,205.33
lane,bench_wide_gbps,120
lane,cell_area_um2,2453.78
lane,core_area_um2,3968.09
lane,die_area_um2,4250.94
lane,excepted_endpoints,830
lane,exceptions,13
lane,hold_slack_ns,0.008167
lane,max_delays_ns,16.7412
lane,period_ns,0.9412
lane,power_mw,6.11769
lane,setup_slack_ns,0.038427
lane,synth_cells,12322
lane,timed_endpoints,15439
lane,wire_length_um,76118.6
retimer,bench_crossings_buses_a_latency_ns,28.8
retimer,bench_crossings_buses_b_latency_ns,27.01
retimer,bench_crossings_controls_a_latency_ns,27.2
retimer,bench_crossings_controls_b_latency_ns,25.41
retimer,bench_crossings_lanes_a_latency_ns,26.32
retimer,bench_crossings_lanes_b_latency_ns,25.22
retimer,bench_crossings_random_a_latency_ns,27.19
retimer,bench_crossings_random_b_latency_ns,25.41
retimer,bench_crossings_slow_a_latency_ns,28.8
retimer,bench_crossings_slow_b_latency_ns,27.01
retimer,bench_lane_gbps,40
retimer,bench_late_join_latency_ns,23.06
retimer,bench_late_join_settle_ns,3250
retimer,bench_latency_ns,22.58
retimer,bench_restart_deeper_ns,12.8
retimer,bench_start_fill_max_deeper_ns,44.8
retimer,bench_tx_a_first_header_cycles,19
retimer,bench_tx_a_lane_gbps,40
retimer,bench_tx_a_latency_ns,23.48
retimer,bench_tx_a_refeed_ns,190.61
retimer,bench_tx_b_first_header_cycles,19
retimer,bench_tx_b_lane_gbps,40
retimer,bench_tx_b_latency_ns,23.04
retimer,bench_tx_b_refeed_ns,205.33
retimer,bench_wide_gbps,120
retimer,cell_area_um2,2121.78
retimer,core_area_um2,49452.6
retimer,die_area_um2,50422.1
retimer,excepted_endpoints,366
retimer,exceptions,14
retimer,hold_slack_ns,0.008784
retimer,max_delays_ns,18.3412
retimer,period_ns,0.9412
retimer,power_mw,94.2103
retimer,setup_slack_ns,0.081072
retimer,synth_cells,12349
retimer,timed_endpoints,13499
retimer,wire_length_um,228185
retimer_eco1,bench_lane_gbps,40
retimer_eco1,bench_late_join_latency_ns,23.06
retimer_eco1,bench_late_join_settle_ns,3250
retimer_eco1,bench_latency_ns,22.58
retimer_eco1,bench_tx_a_first_header_cycles,19
retimer_eco1,bench_tx_a_lane_gbps,40
retimer_eco1,bench_tx_a_latency_ns,25.08
retimer_eco1,bench_tx_a_refeed_ns,167.81
retimer_eco1,bench_tx_b_first_header_cycles,19
retimer_eco1,bench_tx_b_lane_gbps,40
retimer_eco1,bench_tx_b_latency_ns,23.04
retimer_eco1,bench_tx_b_refeed_ns,168.53
retimer_eco1,bench_wide_gbps,120
retimer_eco1,cell_area_um2,2177.17
retimer_eco1,core_area_um2,49452.6
retimer_eco1,die_area_um2,50422.1
retimer_eco1,excepted_endpoints,294
retimer_eco1,exceptions,14
retimer_eco1,hold_slack_ns,0.006137
retimer_eco1,max_delays_ns,18.3412
retimer_eco1,period_ns,0.9412
retimer_eco1,power_mw,126.603
retimer_eco1,setup_slack_ns,0.038364
retimer_eco1,synth_cells,10967
retimer_eco1,timed_endpoints,13640
retimer_eco1,wire_length_um,275090
