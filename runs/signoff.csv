name,figure,value
malawi_bf,beam_throughput_macs,64
malawi_bf,bench_complex_macs,2
malawi_bf,bench_latency_cycles,7
malawi_bf,bench_snapshot_cycles,32
malawi_bf,bench_weight_update_cycles,6887
malawi_bf,bench_window_cycles,32768
malawi_bf,cell_area_um2,632864
malawi_bf,core_area_um2,3.56843e+06
malawi_bf,die_area_um2,3.65044e+06
malawi_bf,die_aspect,1.49235
malawi_bf,excepted_endpoints,420
malawi_bf,exceptions,29
malawi_bf,hold_slack_ns,0.008313
malawi_bf,max_delays_ns,12.5
malawi_bf,period_ns,12.5
malawi_bf,power_mw,138.034
malawi_bf,setup_slack_ns,0.12983
malawi_bf,synth_cells,47805
malawi_bf,timed_endpoints,45026
malawi_bf,weight_update_share,0.210175
malawi_bf,wire_length_um,3.07533e+06
