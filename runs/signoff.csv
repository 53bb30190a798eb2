name,figure,value
rtr_port,bench_delayed_mbps,5386.9
rtr_port,bench_lane_mbps,5051.3
rtr_port,bench_lane_mbps_burst,5051.3
rtr_port,bench_lane_mbps_long,6400
rtr_port,bench_lane_mbps_mixed,6344.4
rtr_port,bench_short_mbps,6400
rtr_port,bench_single_mbps,4614.2
rtr_port,bench_uniform_mbps,6335.6
rtr_port,cell_area_um2,432999
rtr_port,core_area_um2,1.33898e+06
rtr_port,die_area_um2,1.36004e+06
rtr_port,excepted_endpoints,154
rtr_port,exceptions,12
rtr_port,hold_slack_ns,0.075902
rtr_port,max_delays_ns,33
rtr_port,period_ns,8.333
rtr_port,power_mw,10.1434
rtr_port,setup_slack_ns,0.257148
rtr_port,synth_cells,16953
rtr_port,timed_endpoints,15879
rtr_port,wire_length_um,1.35097e+06
rtr_top,bench_delayed_mbps,5386.9
rtr_top,bench_lane_mbps,5051.3
rtr_top,bench_lane_mbps_burst,5051.3
rtr_top,bench_lane_mbps_long,6400
rtr_top,bench_lane_mbps_mixed,6344.4
rtr_top,bench_short_mbps,6400
rtr_top,bench_single_mbps,4614.2
rtr_top,bench_uniform_mbps,6335.6
rtr_top,cell_area_um2,417782
rtr_top,core_area_um2,6.61795e+06
rtr_top,die_area_um2,6.94264e+06
rtr_top,excepted_endpoints,2205
rtr_top,exceptions,18
rtr_top,hold_slack_ns,0.117974
rtr_top,max_delays_ns,65
rtr_top,period_ns,8.333
rtr_top,power_mw,49.8021
rtr_top,setup_slack_ns,0.434737
rtr_top,synth_cells,15147
rtr_top,timed_endpoints,15588
rtr_top,wire_length_um,2.30545e+06
