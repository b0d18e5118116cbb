name,figure,value
lumihist,bench_crossings_lost,0
lumihist,bench_cycles_per_crossing,2
lumihist,cell_area_um2,505711
lumihist,core_area_um2,5.58369e+06
lumihist,die_area_um2,5.68636e+06
lumihist,excepted_endpoints,14908
lumihist,exceptions,14
lumihist,hold_slack_ns,0.061746
lumihist,max_delays_ns,8
lumihist,period_ns,10
lumihist,power_mw,33.2882
lumihist,setup_slack_ns,0.393543
lumihist,synth_cells,24592
lumihist,timed_endpoints,24481
lumihist,wire_length_um,1.7953e+06
lumihist_110,bench_crossings_lost,0
lumihist_110,bench_cycles_per_crossing,2
lumihist_110,cell_area_um2,512220
lumihist_110,cells_touched,8
lumihist_110,core_area_um2,5.58369e+06
lumihist_110,die_area_um2,5.68636e+06
lumihist_110,excepted_endpoints,14958
lumihist_110,exceptions,14
lumihist_110,hold_slack_ns,0.074889
lumihist_110,max_delays_ns,8
lumihist_110,period_ns,9.091
lumihist_110,power_mw,34.6691
lumihist_110,setup_slack_ns,0.376613
lumihist_110,synth_cells,24592
lumihist_110,timed_endpoints,24531
lumihist_110,wire_length_um,1.80577e+06
lumihist_compact,bench_crossings_lost,0
lumihist_compact,bench_cycles_per_crossing,2
lumihist_compact,cell_area_um2,511820
lumihist_compact,core_area_um2,3.59107e+06
lumihist_compact,die_area_um2,3.67338e+06
lumihist_compact,excepted_endpoints,14952
lumihist_compact,exceptions,14
lumihist_compact,hold_slack_ns,0.065195
lumihist_compact,max_delays_ns,8
lumihist_compact,period_ns,10
lumihist_compact,power_mw,33.3695
lumihist_compact,setup_slack_ns,0.800107
lumihist_compact,synth_cells,24592
lumihist_compact,timed_endpoints,24529
lumihist_compact,wire_length_um,1.75411e+06
lumihist_compact_104,bench_crossings_lost,0
lumihist_compact_104,bench_cycles_per_crossing,2
lumihist_compact_104,cell_area_um2,511820
lumihist_compact_104,core_area_um2,3.59107e+06
lumihist_compact_104,die_area_um2,3.67338e+06
lumihist_compact_104,excepted_endpoints,14952
lumihist_compact_104,exceptions,14
lumihist_compact_104,hold_slack_ns,0.065195
lumihist_compact_104,max_delays_ns,8
lumihist_compact_104,period_ns,9.615
lumihist_compact_104,power_mw,33.7163
lumihist_compact_104,setup_slack_ns,0.765568
lumihist_compact_104,synth_cells,24592
lumihist_compact_104,timed_endpoints,24529
lumihist_compact_104,wire_length_um,1.75411e+06
lumihist_compact_110,bench_crossings_lost,0
lumihist_compact_110,bench_cycles_per_crossing,2
lumihist_compact_110,cell_area_um2,511837
lumihist_compact_110,cells_touched,1
lumihist_compact_110,core_area_um2,3.59107e+06
lumihist_compact_110,die_area_um2,3.67338e+06
lumihist_compact_110,excepted_endpoints,14952
lumihist_compact_110,exceptions,14
lumihist_compact_110,hold_slack_ns,0.066174
lumihist_compact_110,max_delays_ns,8
lumihist_compact_110,period_ns,9.091
lumihist_compact_110,power_mw,34.621
lumihist_compact_110,setup_slack_ns,0.530815
lumihist_compact_110,synth_cells,24592
lumihist_compact_110,timed_endpoints,24529
lumihist_compact_110,wire_length_um,1.75413e+06
lumihist_eco,bench_crossings_lost,0
lumihist_eco,bench_cycles_per_crossing,2
lumihist_eco,cell_area_um2,512220
lumihist_eco,cells_touched,8
lumihist_eco,core_area_um2,5.58369e+06
lumihist_eco,die_area_um2,5.68636e+06
lumihist_eco,excepted_endpoints,14958
lumihist_eco,exceptions,14
lumihist_eco,hold_slack_ns,0.074889
lumihist_eco,max_delays_ns,8
lumihist_eco,period_ns,9.615
lumihist_eco,power_mw,33.7716
lumihist_eco,setup_slack_ns,0.611365
lumihist_eco,synth_cells,24592
lumihist_eco,timed_endpoints,24531
lumihist_eco,wire_length_um,1.80577e+06
lumihist_mask_eco,bench_crossings_lost,0
lumihist_mask_eco,bench_cycles_per_crossing,2
lumihist_mask_eco,cell_area_um2,496788
lumihist_mask_eco,core_area_um2,5.58369e+06
lumihist_mask_eco,die_area_um2,5.68636e+06
lumihist_mask_eco,excepted_endpoints,1996
lumihist_mask_eco,exceptions,14
lumihist_mask_eco,hold_slack_ns,0.039833
lumihist_mask_eco,max_delays_ns,8
lumihist_mask_eco,period_ns,10
lumihist_mask_eco,power_mw,32.7482
lumihist_mask_eco,setup_slack_ns,0.605719
lumihist_mask_eco,synth_cells,24670
lumihist_mask_eco,timed_endpoints,17493
lumihist_mask_eco,wire_length_um,1.78577e+06
lumihist_metal_eco,bench_crossings_lost,0
lumihist_metal_eco,bench_cycles_per_crossing,2
lumihist_metal_eco,cell_area_um2,503614
lumihist_metal_eco,core_area_um2,5.58369e+06
lumihist_metal_eco,die_area_um2,5.68636e+06
lumihist_metal_eco,excepted_endpoints,1996
lumihist_metal_eco,exceptions,14
lumihist_metal_eco,hold_slack_ns,0.04173
lumihist_metal_eco,max_delays_ns,8
lumihist_metal_eco,period_ns,10
lumihist_metal_eco,power_mw,32.8975
lumihist_metal_eco,setup_slack_ns,0.58066
lumihist_metal_eco,synth_cells,24450
lumihist_metal_eco,timed_endpoints,17524
lumihist_metal_eco,wire_length_um,1.80593e+06
lumihist_spare_eco,bench_crossings_lost,0
lumihist_spare_eco,bench_cycles_per_crossing,2
lumihist_spare_eco,cell_area_um2,512123
lumihist_spare_eco,core_area_um2,5.58369e+06
lumihist_spare_eco,die_area_um2,5.68636e+06
lumihist_spare_eco,excepted_endpoints,14958
lumihist_spare_eco,exceptions,14
lumihist_spare_eco,hold_slack_ns,0.06195
lumihist_spare_eco,max_delays_ns,8
lumihist_spare_eco,period_ns,10
lumihist_spare_eco,power_mw,33.4283
lumihist_spare_eco,setup_slack_ns,0.391768
lumihist_spare_eco,synth_cells,24592
lumihist_spare_eco,timed_endpoints,24531
lumihist_spare_eco,wire_length_um,1.80568e+06
