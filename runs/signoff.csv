name,figure,value
skeq,bench_latency_cycles,10
skeq,bench_samples_per_cycle,64
skeq,bench_update_interval_cycles,4352
skeq,cell_area_um2,2701.09
skeq,core_area_um2,51888.5
skeq,die_area_um2,55037.7
skeq,excepted_endpoints,2122
skeq,exceptions,34
skeq,hold_slack_ns,0.003269
skeq,max_delays_ns,3.5
skeq,period_ns,1
skeq,power_mw,145.51
skeq,setup_slack_ns,0.046939
skeq,synth_cells,14435
skeq,timed_endpoints,31012
skeq,wire_length_um,443785
skeq-eco1,bench_latency_cycles,10
skeq-eco1,bench_samples_per_cycle,64
skeq-eco1,bench_update_interval_cycles,4352
skeq-eco1,cell_area_um2,2930.3
skeq-eco1,core_area_um2,51888.5
skeq-eco1,die_area_um2,55037.7
skeq-eco1,excepted_endpoints,2122
skeq-eco1,exceptions,34
skeq-eco1,hold_slack_ns,0.007795
skeq-eco1,max_delays_ns,3.5
skeq-eco1,period_ns,1
skeq-eco1,power_mw,152.333
skeq-eco1,setup_slack_ns,0.006377
skeq-eco1,synth_cells,14327
skeq-eco1,timed_endpoints,30998
skeq-eco1,wire_length_um,464387
skeq_lane,cell_area_um2,2119.87
skeq_lane,core_area_um2,3388.39
skeq_lane,die_area_um2,3657.41
skeq_lane,excepted_endpoints,62
skeq_lane,exceptions,17
skeq_lane,hold_slack_ns,0.007681
skeq_lane,max_delays_ns,0.5
skeq_lane,period_ns,1
skeq_lane,power_mw,8.98532
skeq_lane,setup_slack_ns,0.025248
skeq_lane,synth_cells,15855
skeq_lane,timed_endpoints,9865
skeq_lane,wire_length_um,51893.2
