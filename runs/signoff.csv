name,figure,value
portrush,bench_lane_pass_rate_gps,1.4006
portrush,bench_pass_latency_cycles,14
portrush,bench_pass_rate_gps,2.8011
portrush,bench_workload_end_ns,6834.05
portrush,bench_workload_start_ns,4692.77
portrush,cell_area_um2,21567.7
portrush,core_area_um2,78032.2
portrush,die_area_um2,80831.5
portrush,excepted_endpoints,796
portrush,exceptions,12
portrush,hold_slack_ns,0.006461
portrush,max_delays_ns,2.714
portrush,period_ns,0.714
portrush,power_mw,245.73
portrush,setup_slack_ns,0.01386
portrush,synth_cells,71033
portrush,timed_endpoints,191073
portrush,wire_length_um,1.53691e+06
