name,figure,value
mvr,bench_cycles,17197
mvr,bench_cycles_per_vector,32
mvr,cell_area_um2,625462
mvr,core_area_um2,3.16037e+06
mvr,die_area_um2,3.31948e+06
mvr,excepted_endpoints,1694
mvr,exceptions,10
mvr,hold_slack_ns,0.071158
mvr,max_delays_ns,7.407
mvr,period_ns,7.407
mvr,power_mw,37.9261
mvr,setup_slack_ns,0.699009
mvr,synth_cells,31807
mvr,timed_endpoints,20124
mvr,wire_length_um,3.5619e+06
