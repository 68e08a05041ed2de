name,figure,value
lane,bench_lane_gbps,40
lane,bench_latency_ns,22.58
lane,bench_wide_gbps,120
lane,cell_area_um2,2498.4
lane,core_area_um2,3970.85
lane,die_area_um2,4253.82
lane,excepted_endpoints,826
lane,exceptions,13
lane,hold_slack_ns,0.008031
lane,max_delays_ns,16.7412
lane,period_ns,0.9412
lane,power_mw,6.12273
lane,setup_slack_ns,0.218255
lane,synth_cells,12365
lane,timed_endpoints,15463
lane,wire_length_um,81726.8
retimer,bench_lane_gbps,40
retimer,bench_latency_ns,22.58
retimer,bench_wide_gbps,120
retimer,cell_area_um2,2611.12
retimer,core_area_um2,49452.6
retimer,die_area_um2,50422.1
retimer,excepted_endpoints,302
retimer,exceptions,15
retimer,hold_slack_ns,0.008062
retimer,max_delays_ns,18.3412
retimer,period_ns,0.9412
retimer,power_mw,126.977
retimer,setup_slack_ns,0.045703
retimer,synth_cells,10854
retimer,timed_endpoints,13573
retimer,wire_length_um,258727
