name,figure,value
isolation_unit,bench_engines,6
isolation_unit,bench_frame_latency_cycles,872
isolation_unit,bench_results_per_frame,12
isolation_unit,cell_area_um2,6282.61
isolation_unit,core_area_um2,15613
isolation_unit,die_area_um2,16734.6
isolation_unit,excepted_endpoints,268
isolation_unit,exceptions,11
isolation_unit,hold_slack_ns,0.005457
isolation_unit,max_delays_ns,0.891
isolation_unit,period_ns,0.891
isolation_unit,power_mw,51.4129
isolation_unit,seeds_per_engine_frame,2
isolation_unit,setup_slack_ns,0.063371
isolation_unit,synth_cells,44250
isolation_unit,timed_endpoints,32028
isolation_unit,wire_length_um,304864
isolation_unit_eco,bench_engines,6
isolation_unit_eco,bench_frame_latency_cycles,872
isolation_unit_eco,bench_results_per_frame,12
isolation_unit_eco,cell_area_um2,6541.38
isolation_unit_eco,core_area_um2,15613
isolation_unit_eco,die_area_um2,16734.6
isolation_unit_eco,excepted_endpoints,268
isolation_unit_eco,exceptions,11
isolation_unit_eco,hold_slack_ns,0.008081
isolation_unit_eco,max_delays_ns,0.891
isolation_unit_eco,period_ns,0.891
isolation_unit_eco,power_mw,87.4804
isolation_unit_eco,seeds_per_engine_frame,2
isolation_unit_eco,setup_slack_ns,0.062722
isolation_unit_eco,synth_cells,46238
isolation_unit_eco,timed_endpoints,31638
isolation_unit_eco,wire_length_um,304769
