name,figure,value
pdec,bench_cycles,36317
pdec,bench_throughput_pct,95.72
pdec,cell_area_um2,18364.6
pdec,core_area_um2,47061
pdec,die_area_um2,48540.9
pdec,excepted_endpoints,4
pdec,exceptions,6
pdec,hold_slack_ns,-0.024498
pdec,max_delays_ns,0.937
pdec,period_ns,0.937
pdec,power_mw,130.775
pdec,setup_slack_ns,-0.093473
pdec,synth_cells,119985
pdec,timed_endpoints,81004
pdec,wire_length_um,786761
