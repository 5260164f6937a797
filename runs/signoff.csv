name,figure,value
slice_conceal,bench_conceal_cycles_per_mb,56.81
slice_conceal,bench_map_cycles_per_mb,4
slice_conceal,bench_vector_latency_cycles,12
slice_conceal,cell_area_um2,1.0964e+06
slice_conceal,core_area_um2,4.63842e+06
slice_conceal,die_area_um2,4.7245e+06
slice_conceal,excepted_endpoints,5916
slice_conceal,exceptions,14
slice_conceal,hold_slack_ns,0.035487
slice_conceal,lost_picture_ms,1.70423
slice_conceal,max_delays_ns,28.333
slice_conceal,period_ns,8.333
slice_conceal,power_mw,59.1217
slice_conceal,setup_slack_ns,0.638116
slice_conceal,synth_cells,52648
slice_conceal,timed_endpoints,46813
slice_conceal,wire_length_um,4.18132e+06
slice_conceal_bist,bench_bist_cycles,12293
slice_conceal_bist,bench_conceal_cycles_per_mb,56.81
slice_conceal_bist,bench_map_cycles_per_mb,4
slice_conceal_bist,bench_vector_latency_cycles,12
slice_conceal_bist,cell_area_um2,1.21393e+06
slice_conceal_bist,core_area_um2,4.63842e+06
slice_conceal_bist,die_area_um2,4.7245e+06
slice_conceal_bist,excepted_endpoints,8532
slice_conceal_bist,exceptions,14
slice_conceal_bist,hold_slack_ns,0.041243
slice_conceal_bist,lost_picture_ms,1.70423
slice_conceal_bist,max_delays_ns,28.333
slice_conceal_bist,period_ns,8.333
slice_conceal_bist,power_mw,21.3151
slice_conceal_bist,setup_slack_ns,0.580425
slice_conceal_bist,synth_cells,56697
slice_conceal_bist,timed_endpoints,54361
slice_conceal_bist,wire_length_um,4.75396e+06
slice_conceal_eco,bench_conceal_cycles_per_mb,56.81
slice_conceal_eco,bench_map_cycles_per_mb,4
slice_conceal_eco,bench_vector_latency_cycles,12
slice_conceal_eco,cell_area_um2,1.09642e+06
slice_conceal_eco,core_area_um2,4.63842e+06
slice_conceal_eco,die_area_um2,4.7245e+06
slice_conceal_eco,eco_changed_pct,0.00936067
slice_conceal_eco,excepted_endpoints,5916
slice_conceal_eco,exceptions,14
slice_conceal_eco,hold_slack_ns,0.059698
slice_conceal_eco,lost_picture_ms,1.70423
slice_conceal_eco,max_delays_ns,28.333
slice_conceal_eco,period_ns,8.333
slice_conceal_eco,power_mw,59.122
slice_conceal_eco,setup_slack_ns,0.638116
slice_conceal_eco,synth_cells,64095
slice_conceal_eco,timed_endpoints,46813
slice_conceal_eco,wire_length_um,4.1815e+06
slice_conceal_feco,bench_conceal_cycles_per_mb,56.81
slice_conceal_feco,bench_map_cycles_per_mb,4
slice_conceal_feco,bench_vector_latency_cycles,12
slice_conceal_feco,cell_area_um2,1.09668e+06
slice_conceal_feco,core_area_um2,4.63842e+06
slice_conceal_feco,die_area_um2,4.7245e+06
slice_conceal_feco,excepted_endpoints,5916
slice_conceal_feco,exceptions,14
slice_conceal_feco,feco_changed_pct,0.0343208
slice_conceal_feco,hold_slack_ns,0.059761
slice_conceal_feco,lost_picture_ms,1.70423
slice_conceal_feco,max_delays_ns,28.333
slice_conceal_feco,period_ns,8.333
slice_conceal_feco,power_mw,59.1265
slice_conceal_feco,setup_slack_ns,0.638113
slice_conceal_feco,synth_cells,52546
slice_conceal_feco,timed_endpoints,45521
slice_conceal_feco,wire_length_um,4.18898e+06
slice_conceal_lp,bench_conceal_cycles_per_mb,56.81
slice_conceal_lp,bench_map_cycles_per_mb,4
slice_conceal_lp,bench_vector_latency_cycles,12
slice_conceal_lp,cell_area_um2,1.09882e+06
slice_conceal_lp,core_area_um2,4.63842e+06
slice_conceal_lp,die_area_um2,4.7245e+06
slice_conceal_lp,excepted_endpoints,6080
slice_conceal_lp,exceptions,14
slice_conceal_lp,hold_slack_ns,0.051927
slice_conceal_lp,lost_picture_ms,1.70423
slice_conceal_lp,max_delays_ns,28.333
slice_conceal_lp,period_ns,8.333
slice_conceal_lp,power_mw,21.2082
slice_conceal_lp,setup_slack_ns,0.408072
slice_conceal_lp,synth_cells,52735
slice_conceal_lp,timed_endpoints,45701
slice_conceal_lp,wire_length_um,4.31098e+06
slice_conceal_meco,bench_bist_cycles,12293
slice_conceal_meco,bench_conceal_cycles_per_mb,56.81
slice_conceal_meco,bench_map_cycles_per_mb,4
slice_conceal_meco,bench_vector_latency_cycles,12
slice_conceal_meco,cell_area_um2,1.22319e+06
slice_conceal_meco,core_area_um2,4.63842e+06
slice_conceal_meco,die_area_um2,4.7245e+06
slice_conceal_meco,excepted_endpoints,8532
slice_conceal_meco,exceptions,14
slice_conceal_meco,hold_slack_ns,0.043224
slice_conceal_meco,lost_picture_ms,1.70423
slice_conceal_meco,max_delays_ns,28.333
slice_conceal_meco,period_ns,8.333
slice_conceal_meco,power_mw,21.4804
slice_conceal_meco,setup_slack_ns,0.62315
slice_conceal_meco,synth_cells,56824
slice_conceal_meco,timed_endpoints,54473
slice_conceal_meco,wire_length_um,4.8789e+06
slice_conceal_spare,bench_bist_cycles,12293
slice_conceal_spare,bench_conceal_cycles_per_mb,56.81
slice_conceal_spare,bench_map_cycles_per_mb,4
slice_conceal_spare,bench_vector_latency_cycles,12
slice_conceal_spare,cell_area_um2,1.22319e+06
slice_conceal_spare,core_area_um2,4.63842e+06
slice_conceal_spare,die_area_um2,4.7245e+06
slice_conceal_spare,excepted_endpoints,8532
slice_conceal_spare,exceptions,14
slice_conceal_spare,hold_slack_ns,0.043223
slice_conceal_spare,lost_picture_ms,1.70423
slice_conceal_spare,max_delays_ns,28.333
slice_conceal_spare,period_ns,8.333
slice_conceal_spare,power_mw,21.4668
slice_conceal_spare,setup_slack_ns,0.700268
slice_conceal_spare,synth_cells,56926
slice_conceal_spare,timed_endpoints,54473
slice_conceal_spare,wire_length_um,4.8537e+06
