name,figure,value
bwf,bench_latency_cycles,9
bwf,bench_stream_end_ns,43436
bwf,bench_stream_start_ns,11867
bwf,bench_subcarrier_msps,265.67
bwf,cell_area_um2,7793.94
bwf,core_area_um2,39424.3
bwf,die_area_um2,41887.8
bwf,excepted_endpoints,422
bwf,exceptions,25
bwf,hold_slack_ns,0.003664
bwf,max_delays_ns,0.941
bwf,multicycles,-1
bwf,period_ns,0.941
bwf,power_mw,134.697
bwf,setup_slack_ns,0.002333
bwf,synth_cells,54129
bwf,timed_endpoints,29116
bwf,wire_length_um,351058
