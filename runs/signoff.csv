name,figure,value
rcb,bench_result_latency_cycles,825
rcb,bench_results_per_gate_frame,16
rcb,cell_area_um2,775422
rcb,core_area_um2,4.74626e+06
rcb,die_area_um2,4.87247e+06
rcb,excepted_endpoints,7136
rcb,exceptions,12
rcb,hold_slack_ns,0.0156
rcb,max_delays_ns,12.121
rcb,period_ns,12.121
rcb,power_mw,184.736
rcb,setup_slack_ns,-14.3147
rcb,synth_cells,76883
rcb,timed_endpoints,48258
rcb,wire_length_um,4.19825e+06
