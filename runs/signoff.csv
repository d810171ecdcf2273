name,figure,value
mvr,bench_cycles,17197
mvr,bench_cycles_per_vector,32
mvr,cell_area_um2,632687
mvr,core_area_um2,3.16037e+06
mvr,die_area_um2,3.36097e+06
mvr,excepted_endpoints,1988
mvr,exceptions,10
mvr,hold_slack_ns,0.076015
mvr,max_delays_ns,47.407
mvr,period_ns,7.407
mvr,power_mw,38.1031
mvr,setup_slack_ns,0.517434
mvr,synth_cells,31807
mvr,timed_endpoints,24152
mvr,wire_length_um,3.55845e+06
