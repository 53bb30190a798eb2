name,figure,value
rtr_port,bench_delayed_mbps,5386.9
rtr_port,bench_lane_mbps,6400
rtr_port,bench_short_mbps,6400
rtr_port,bench_single_mbps,4614.2
rtr_port,bench_uniform_mbps,6335.6
rtr_port,cell_area_um2,436327
rtr_port,core_area_um2,1.36417e+06
rtr_port,die_area_um2,1.38543e+06
rtr_port,excepted_endpoints,148
rtr_port,exceptions,12
rtr_port,hold_slack_ns,0.013906
rtr_port,max_delays_ns,33
rtr_port,period_ns,8.333
rtr_port,power_mw,12.3267
rtr_port,setup_slack_ns,0.233983
rtr_port,synth_cells,17022
rtr_port,timed_endpoints,15871
rtr_port,wire_length_um,1.32891e+06
