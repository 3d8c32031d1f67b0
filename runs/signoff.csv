name,figure,value
atu,bench_captures_result,27
atu,bench_captures_zero,0
atu,bench_cycles_per_request,2
atu,bench_flushes_joined,34
atu,bench_flushes_waited,27
atu,bench_hit_latency_cycles,7
atu,bench_power_up_axi_edges,0
atu,bench_power_up_open_cycles,1
atu,bench_scan_exit_axi_edges,3
atu,bench_scan_exit_open_cycles,133
atu,cell_area_um2,8870.12
atu,core_area_um2,28672.9
atu,die_area_um2,29424.2
atu,excepted_endpoints,4618
atu,exceptions,33
atu,hit_latency_spread,0
atu,hold_slack_ns,0.003785
atu,max_delays_ns,16.111
atu,period_ns,1.111
atu,power_mw,82.027
atu,setup_slack_ns,0.045861
atu,synth_cells,52095
atu,timed_endpoints,65942
atu,wire_length_um,482713
atu_1ghz,bench_captures_result,27
atu_1ghz,bench_captures_zero,0
atu_1ghz,bench_cycles_per_request,2
atu_1ghz,bench_flushes_joined,33
atu_1ghz,bench_flushes_waited,28
atu_1ghz,bench_hit_latency_cycles,7
atu_1ghz,bench_power_up_axi_edges,0
atu_1ghz,bench_power_up_open_cycles,1
atu_1ghz,bench_scan_exit_axi_edges,3
atu_1ghz,bench_scan_exit_open_cycles,133
atu_1ghz,cell_area_um2,8930.18
atu_1ghz,core_area_um2,28672.9
atu_1ghz,die_area_um2,29424.2
atu_1ghz,excepted_endpoints,4618
atu_1ghz,exceptions,33
atu_1ghz,hit_latency_spread,0
atu_1ghz,hold_slack_ns,0.006439
atu_1ghz,max_delays_ns,16
atu_1ghz,period_ns,1
atu_1ghz,power_mw,91.053
atu_1ghz,setup_slack_ns,0.045419
atu_1ghz,synth_cells,53255
atu_1ghz,timed_endpoints,65939
atu_1ghz,wire_length_um,494137
atu_eco,bench_captures_result,27
atu_eco,bench_captures_zero,0
atu_eco,bench_cycles_per_request,2
atu_eco,bench_flushes_joined,34
atu_eco,bench_flushes_waited,27
atu_eco,bench_hit_latency_cycles,7
atu_eco,bench_power_up_axi_edges,0
atu_eco,bench_power_up_open_cycles,1
atu_eco,bench_scan_exit_axi_edges,3
atu_eco,bench_scan_exit_open_cycles,133
atu_eco,cell_area_um2,8870.12
atu_eco,core_area_um2,28672.9
atu_eco,die_area_um2,29424.2
atu_eco,excepted_endpoints,4618
atu_eco,exceptions,33
atu_eco,hit_latency_spread,0
atu_eco,hold_slack_ns,0.003785
atu_eco,max_delays_ns,16.111
atu_eco,period_ns,1.111
atu_eco,power_mw,82.0275
atu_eco,setup_slack_ns,0.045861
atu_eco,synth_cells,52245
atu_eco,timed_endpoints,65942
atu_eco,wire_length_um,483125
atu_square,bench_captures_result,27
atu_square,bench_captures_zero,0
atu_square,bench_cycles_per_request,2
atu_square,bench_flushes_joined,34
atu_square,bench_flushes_waited,27
atu_square,bench_hit_latency_cycles,7
atu_square,bench_power_up_axi_edges,0
atu_square,bench_power_up_open_cycles,1
atu_square,bench_scan_exit_axi_edges,3
atu_square,bench_scan_exit_open_cycles,133
atu_square,cell_area_um2,8814.7
atu_square,core_area_um2,28567.8
atu_square,die_area_um2,29302.6
atu_square,excepted_endpoints,4618
atu_square,exceptions,33
atu_square,hit_latency_spread,0
atu_square,hold_slack_ns,0.006847
atu_square,max_delays_ns,16.111
atu_square,period_ns,1.111
atu_square,power_mw,81.883
atu_square,setup_slack_ns,0.041127
atu_square,synth_cells,52095
atu_square,timed_endpoints,65942
atu_square,wire_length_um,457265
