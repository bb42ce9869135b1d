name,figure,value
pdec,bench_cycles,36317
pdec,bench_throughput_pct,95.72
pdec,cell_area_um2,18856.5
pdec,core_area_um2,47061
pdec,die_area_um2,48540.9
pdec,excepted_endpoints,4
pdec,exceptions,6
pdec,hold_slack_ns,-0.01618
pdec,max_delays_ns,0.937
pdec,period_ns,0.937
pdec,setup_slack_ns,-0.063639
pdec,synth_cells,126411
pdec,timed_endpoints,83710
pdec,wire_length_um,816505
pdec_eco,bench_cycles,10113
pdec_eco,bench_throughput_pct,95.72
pdec_eco,synth_cells,126411
