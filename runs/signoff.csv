name,figure,value
mvr,bench_cycles,17261
mvr,bench_cycles_per_vector,32
mvr,cell_area_um2,634797
mvr,core_area_um2,2.70732e+06
mvr,die_area_um2,2.85536e+06
mvr,excepted_endpoints,2588
mvr,exceptions,16
mvr,hold_slack_ns,0.022216
mvr,max_delays_ns,46.666
mvr,multicycles,3
mvr,period_ns,6.666
mvr,power_mw,40.0247
mvr,setup_slack_ns,0.265072
mvr,synth_cells,31294
mvr,timed_endpoints,24210
mvr,wire_length_um,3.47699e+06
mvr-1.4,bench_cycles,17197
mvr-1.4,bench_cycles_per_vector,32
mvr-1.4,cell_area_um2,632719
mvr-1.4,core_area_um2,3.16037e+06
mvr-1.4,die_area_um2,3.36097e+06
mvr-1.4,excepted_endpoints,2002
mvr-1.4,exceptions,10
mvr-1.4,hold_slack_ns,0.078614
mvr-1.4,max_delays_ns,47.407
mvr-1.4,period_ns,7.407
mvr-1.4,power_mw,35.6405
mvr-1.4,setup_slack_ns,0.50645
mvr-1.4,synth_cells,31558
mvr-1.4,timed_endpoints,24175
mvr-1.4,wire_length_um,3.53497e+06
mvr_rehearsal,bench_cycles,17197
mvr_rehearsal,bench_cycles_per_vector,32
mvr_rehearsal,cell_area_um2,632719
mvr_rehearsal,core_area_um2,3.16037e+06
mvr_rehearsal,die_area_um2,3.36097e+06
mvr_rehearsal,excepted_endpoints,1988
mvr_rehearsal,exceptions,10
mvr_rehearsal,hold_slack_ns,0.078267
mvr_rehearsal,max_delays_ns,47.407
mvr_rehearsal,period_ns,7.407
mvr_rehearsal,power_mw,35.6308
mvr_rehearsal,setup_slack_ns,0.506429
mvr_rehearsal,synth_cells,31571
mvr_rehearsal,timed_endpoints,24156
mvr_rehearsal,wire_length_um,3.52612e+06
