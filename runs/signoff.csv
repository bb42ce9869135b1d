name,figure,value
pdec,bench_cycles,36200
pdec,bench_throughput_pct,96.02
pdec,cell_area_um2,19157.9
pdec,core_area_um2,47061
pdec,die_area_um2,48540.9
pdec,excepted_endpoints,4
pdec,exceptions,6
pdec,hold_slack_ns,0.000631
pdec,max_delays_ns,0.937
pdec,period_ns,0.937
pdec,power_mw,105.17
pdec,setup_slack_ns,-0.035372
pdec,synth_cells,128917
pdec,timed_endpoints,83918
pdec,wire_length_um,843706
pdec_eco,bench_cycles,10113
pdec_eco,bench_throughput_pct,96.02
pdec_eco,cell_area_um2,19157.9
pdec_eco,core_area_um2,47061
pdec_eco,die_area_um2,48540.9
pdec_eco,excepted_endpoints,4
pdec_eco,exceptions,6
pdec_eco,hold_slack_ns,0.000631
pdec_eco,max_delays_ns,0.937
pdec_eco,period_ns,0.937
pdec_eco,power_mw,131.957
pdec_eco,setup_slack_ns,-0.035401
pdec_eco,synth_cells,128917
pdec_eco,timed_endpoints,83918
pdec_eco,wire_length_um,843706
