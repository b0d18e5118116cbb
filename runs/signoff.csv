name,figure,value
lumihist,bench_crossings_lost,0
lumihist,bench_cycles_per_crossing,2
lumihist,cell_area_um2,510082
lumihist,core_area_um2,5.58369e+06
lumihist,die_area_um2,5.68636e+06
lumihist,excepted_endpoints,1980
lumihist,exceptions,14
lumihist,hold_slack_ns,0.023591
lumihist,max_delays_ns,8
lumihist,period_ns,10
lumihist,power_mw,33.2894
lumihist,setup_slack_ns,0.348376
lumihist,synth_cells,24565
lumihist,timed_endpoints,17498
lumihist,wire_length_um,1.82999e+06
lumihist_eco,bench_crossings_lost,0
lumihist_eco,bench_cycles_per_crossing,2
lumihist_eco,cell_area_um2,510369
lumihist_eco,core_area_um2,5.58369e+06
lumihist_eco,die_area_um2,5.68636e+06
lumihist_eco,excepted_endpoints,1980
lumihist_eco,exceptions,14
lumihist_eco,hold_slack_ns,0.023591
lumihist_eco,max_delays_ns,8
lumihist_eco,period_ns,9.615
lumihist_eco,power_mw,33.8706
lumihist_eco,setup_slack_ns,0.244511
lumihist_eco,synth_cells,24565
lumihist_eco,timed_endpoints,17498
lumihist_eco,wire_length_um,1.83024e+06
