name,figure,value
rcb,bench_result_latency_cycles,825
rcb,bench_results_per_gate_frame,16
rcb,cell_area_um2,796702
rcb,core_area_um2,4.74626e+06
rcb,die_area_um2,4.87247e+06
rcb,die_aspect,4.91643
rcb,excepted_endpoints,2218
rcb,exceptions,13
rcb,hold_slack_ns,0.050179
rcb,max_delays_ns,12.121
rcb,period_ns,12.121
rcb,power_mw,188.873
rcb,setup_slack_ns,1.98527
rcb,synth_cells,76883
rcb,timed_endpoints,57021
rcb,wire_length_um,4.20824e+06
rcb_a1,bench_result_latency_cycles,825
rcb_a1,bench_results_per_gate_frame,16
rcb_a1,cell_area_um2,796702
rcb_a1,core_area_um2,4.74626e+06
rcb_a1,die_area_um2,4.87247e+06
rcb_a1,die_aspect,4.91643
rcb_a1,excepted_endpoints,2220
rcb_a1,exceptions,13
rcb_a1,hold_slack_ns,0.050771
rcb_a1,max_delays_ns,12.121
rcb_a1,period_ns,12.121
rcb_a1,power_mw,183.85
rcb_a1,setup_slack_ns,1.98904
rcb_a1,synth_cells,77000
rcb_a1,timed_endpoints,57029
rcb_a1,wire_length_um,4.22114e+06
rcb_b0,bench_result_latency_cycles,825
rcb_b0,bench_results_per_gate_frame,16
rcb_b0,cell_area_um2,680159
rcb_b0,core_area_um2,4.74626e+06
rcb_b0,die_area_um2,4.87247e+06
rcb_b0,die_aspect,4.91643
rcb_b0,excepted_endpoints,1228
rcb_b0,exceptions,13
rcb_b0,hold_slack_ns,0.075617
rcb_b0,max_delays_ns,12.121
rcb_b0,period_ns,12.121
rcb_b0,power_mw,149.55
rcb_b0,setup_slack_ns,0.254344
rcb_b0,synth_cells,52575
rcb_b0,timed_endpoints,52479
rcb_b0,wire_length_um,3.28909e+06
rcb_c0,bench_result_latency_cycles,1097
rcb_c0,bench_results_per_frame,1024
rcb_c0,bench_results_per_gate_frame,16
rcb_c0,cell_area_um2,845448
rcb_c0,core_area_um2,4.74626e+06
rcb_c0,die_area_um2,4.87247e+06
rcb_c0,die_aspect,4.91643
rcb_c0,excepted_endpoints,1230
rcb_c0,exceptions,13
rcb_c0,hold_slack_ns,0.057662
rcb_c0,max_delays_ns,12.121
rcb_c0,period_ns,12.121
rcb_c0,power_mw,177.343
rcb_c0,setup_slack_ns,0.167953
rcb_c0,synth_cells,65278
rcb_c0,timed_endpoints,64337
rcb_c0,wire_length_um,4.46219e+06
