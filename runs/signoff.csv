name,figure,value
bwf,bench_latency_cycles,9
bwf,bench_stream_end_ns,43436
bwf,bench_stream_start_ns,11867
bwf,bench_subcarrier_msps,265.67
bwf,cell_area_um2,7885.02
bwf,core_area_um2,39424.3
bwf,die_area_um2,41887.8
bwf,excepted_endpoints,424
bwf,exceptions,25
bwf,hold_slack_ns,0.003513
bwf,max_delays_ns,0.941
bwf,multicycles,-1
bwf,period_ns,0.941
bwf,power_mw,135.013
bwf,setup_slack_ns,0.002229
bwf,synth_cells,54315
bwf,timed_endpoints,29208
bwf,wire_length_um,352116
bwf_saturation,bench_latency_cycles,9
bwf_saturation,bench_stream_end_ns,43436
bwf_saturation,bench_stream_start_ns,11867
bwf_saturation,bench_subcarrier_msps,265.67
bwf_saturation,cell_area_um2,7824.12
bwf_saturation,core_area_um2,39424.3
bwf_saturation,die_area_um2,41887.8
bwf_saturation,excepted_endpoints,424
bwf_saturation,exceptions,25
bwf_saturation,hold_slack_ns,0.003634
bwf_saturation,max_delays_ns,0.941
bwf_saturation,multicycles,-1
bwf_saturation,period_ns,0.941
bwf_saturation,power_mw,134.756
bwf_saturation,setup_slack_ns,0.002328
bwf_saturation,synth_cells,54619
bwf_saturation,timed_endpoints,29208
bwf_saturation,wire_length_um,362286
