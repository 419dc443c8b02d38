name,figure,value
satuna,bench_imaging_end_ns,1.63921e+06
satuna,bench_imaging_start_ns,164647
satuna,bench_labels_in_use,939
satuna,bench_line_cycles,5512
satuna,bench_records_dropped,173
satuna,cell_area_um2,933222
satuna,core_area_um2,3.98304e+06
satuna,die_area_um2,8.04565e+06
satuna,excepted_endpoints,8452
satuna,exceptions,14
satuna,hold_slack_ns,0.051326
satuna,max_delays_ns,10
satuna,period_ns,10
satuna,power_mw,76.9977
satuna,setup_slack_ns,0.239105
satuna,synth_cells,103112
satuna,timed_endpoints,55115
satuna,wire_length_um,3.70413e+06
satuna_eco1,bench_imaging_end_ns,1.63921e+06
satuna_eco1,bench_imaging_start_ns,164647
satuna_eco1,bench_labels_in_use,939
satuna_eco1,bench_line_cycles,5512
satuna_eco1,bench_records_dropped,173
satuna_eco1,cell_area_um2,912805
satuna_eco1,core_area_um2,3.98304e+06
satuna_eco1,die_area_um2,8.04565e+06
satuna_eco1,excepted_endpoints,8374
satuna_eco1,exceptions,15
satuna_eco1,hold_slack_ns,0.050105
satuna_eco1,max_delays_ns,10
satuna_eco1,period_ns,10
satuna_eco1,power_mw,76.2799
satuna_eco1,setup_slack_ns,0.225893
satuna_eco1,synth_cells,103112
satuna_eco1,timed_endpoints,55109
satuna_eco1,wire_length_um,3.66886e+06
