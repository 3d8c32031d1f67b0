name,figure,value
atu,bench_cycles_per_request,2
atu,bench_hit_latency_cycles,7
atu,cell_area_um2,8382.25
atu,core_area_um2,28672.9
atu,die_area_um2,29424.2
atu,excepted_endpoints,2376
atu,exceptions,32
atu,hit_latency_spread,0
atu,hold_slack_ns,0.002823
atu,max_delays_ns,16.111
atu,period_ns,1.111
atu,power_mw,82.027
atu,setup_slack_ns,0.04006
atu,synth_cells,49845
atu,timed_endpoints,63012
atu,wire_length_um,459451
atu_eco,bench_cycles_per_request,2
atu_eco,bench_hit_latency_cycles,7
atu_eco,cell_area_um2,8382.25
atu_eco,core_area_um2,28672.9
atu_eco,die_area_um2,29424.2
atu_eco,excepted_endpoints,2376
atu_eco,exceptions,32
atu_eco,hit_latency_spread,0
atu_eco,hold_slack_ns,0.002843
atu_eco,max_delays_ns,16.111
atu_eco,period_ns,1.111
atu_eco,power_mw,82.0275
atu_eco,setup_slack_ns,0.04006
atu_eco,synth_cells,49824
atu_eco,timed_endpoints,63012
atu_eco,wire_length_um,459621
