name,figure,value
slice_conceal,bench_conceal_cycles_per_mb,56.81
slice_conceal,bench_map_cycles_per_mb,4
slice_conceal,bench_vector_latency_cycles,12
slice_conceal,cell_area_um2,1.10616e+06
slice_conceal,core_area_um2,4.63842e+06
slice_conceal,die_area_um2,4.7245e+06
slice_conceal,excepted_endpoints,5936
slice_conceal,exceptions,14
slice_conceal,hold_slack_ns,0.078029
slice_conceal,lost_picture_ms,1.70423
slice_conceal,max_delays_ns,28.333
slice_conceal,period_ns,8.333
slice_conceal,power_mw,59.2697
slice_conceal,setup_slack_ns,0.668627
slice_conceal,synth_cells,52401
slice_conceal,timed_endpoints,46873
slice_conceal,wire_length_um,4.20859e+06
slice_conceal_bist,bench_bist_cycles,12293
slice_conceal_bist,bench_conceal_cycles_per_mb,56.81
slice_conceal_bist,bench_map_cycles_per_mb,4
slice_conceal_bist,bench_vector_latency_cycles,12
slice_conceal_bist,cell_area_um2,1.21254e+06
slice_conceal_bist,core_area_um2,4.63842e+06
slice_conceal_bist,die_area_um2,4.7245e+06
slice_conceal_bist,excepted_endpoints,8552
slice_conceal_bist,exceptions,14
slice_conceal_bist,hold_slack_ns,0.074939
slice_conceal_bist,lost_picture_ms,1.70423
slice_conceal_bist,max_delays_ns,28.333
slice_conceal_bist,period_ns,8.333
slice_conceal_bist,power_mw,21.5713
slice_conceal_bist,setup_slack_ns,0.638961
slice_conceal_bist,synth_cells,56791
slice_conceal_bist,timed_endpoints,54421
slice_conceal_bist,wire_length_um,4.75248e+06
slice_conceal_eco,bench_conceal_cycles_per_mb,56.81
slice_conceal_eco,bench_map_cycles_per_mb,4
slice_conceal_eco,bench_vector_latency_cycles,12
slice_conceal_eco,cell_area_um2,1.10636e+06
slice_conceal_eco,core_area_um2,4.63842e+06
slice_conceal_eco,die_area_um2,4.7245e+06
slice_conceal_eco,eco_changed_pct,0.0463013
slice_conceal_eco,excepted_endpoints,5936
slice_conceal_eco,exceptions,14
slice_conceal_eco,hold_slack_ns,0.058029
slice_conceal_eco,lost_picture_ms,1.70423
slice_conceal_eco,max_delays_ns,28.333
slice_conceal_eco,period_ns,8.333
slice_conceal_eco,power_mw,59.2718
slice_conceal_eco,setup_slack_ns,0.668652
slice_conceal_eco,synth_cells,64790
slice_conceal_eco,timed_endpoints,46873
slice_conceal_eco,wire_length_um,4.2088e+06
slice_conceal_feco,bench_conceal_cycles_per_mb,56.81
slice_conceal_feco,bench_map_cycles_per_mb,4
slice_conceal_feco,bench_vector_latency_cycles,12
slice_conceal_feco,cell_area_um2,1.10661e+06
slice_conceal_feco,core_area_um2,4.63842e+06
slice_conceal_feco,die_area_um2,4.7245e+06
slice_conceal_feco,excepted_endpoints,5936
slice_conceal_feco,exceptions,14
slice_conceal_feco,feco_changed_pct,0.0339422
slice_conceal_feco,hold_slack_ns,0.05808
slice_conceal_feco,lost_picture_ms,1.70423
slice_conceal_feco,max_delays_ns,28.333
slice_conceal_feco,period_ns,8.333
slice_conceal_feco,power_mw,59.275
slice_conceal_feco,setup_slack_ns,0.665058
slice_conceal_feco,synth_cells,52455
slice_conceal_feco,timed_endpoints,45581
slice_conceal_feco,wire_length_um,4.21617e+06
slice_conceal_lp,bench_conceal_cycles_per_mb,56.81
slice_conceal_lp,bench_map_cycles_per_mb,4
slice_conceal_lp,bench_vector_latency_cycles,12
slice_conceal_lp,cell_area_um2,1.09698e+06
slice_conceal_lp,core_area_um2,4.63842e+06
slice_conceal_lp,die_area_um2,4.7245e+06
slice_conceal_lp,excepted_endpoints,6100
slice_conceal_lp,exceptions,14
slice_conceal_lp,hold_slack_ns,0.038382
slice_conceal_lp,lost_picture_ms,1.70423
slice_conceal_lp,max_delays_ns,28.333
slice_conceal_lp,period_ns,8.333
slice_conceal_lp,power_mw,20.6953
slice_conceal_lp,setup_slack_ns,0.430404
slice_conceal_lp,synth_cells,52815
slice_conceal_lp,timed_endpoints,45761
slice_conceal_lp,wire_length_um,4.2645e+06
slice_conceal_meco,bench_bist_cycles,12293
slice_conceal_meco,bench_conceal_cycles_per_mb,56.81
slice_conceal_meco,bench_map_cycles_per_mb,4
slice_conceal_meco,bench_vector_latency_cycles,12
slice_conceal_meco,cell_area_um2,1.22102e+06
slice_conceal_meco,core_area_um2,4.63842e+06
slice_conceal_meco,die_area_um2,4.7245e+06
slice_conceal_meco,excepted_endpoints,8552
slice_conceal_meco,exceptions,14
slice_conceal_meco,hold_slack_ns,0.029561
slice_conceal_meco,lost_picture_ms,1.70423
slice_conceal_meco,max_delays_ns,28.333
slice_conceal_meco,period_ns,8.333
slice_conceal_meco,power_mw,21.4041
slice_conceal_meco,setup_slack_ns,0.533448
slice_conceal_meco,synth_cells,56671
slice_conceal_meco,timed_endpoints,54525
slice_conceal_meco,wire_length_um,4.78592e+06
slice_conceal_spare,bench_bist_cycles,12293
slice_conceal_spare,bench_conceal_cycles_per_mb,56.81
slice_conceal_spare,bench_map_cycles_per_mb,4
slice_conceal_spare,bench_vector_latency_cycles,12
slice_conceal_spare,cell_area_um2,1.22102e+06
slice_conceal_spare,core_area_um2,4.63842e+06
slice_conceal_spare,die_area_um2,4.7245e+06
slice_conceal_spare,excepted_endpoints,8552
slice_conceal_spare,exceptions,14
slice_conceal_spare,hold_slack_ns,0.035546
slice_conceal_spare,lost_picture_ms,1.70423
slice_conceal_spare,max_delays_ns,28.333
slice_conceal_spare,period_ns,8.333
slice_conceal_spare,power_mw,21.3848
slice_conceal_spare,setup_slack_ns,0.533448
slice_conceal_spare,synth_cells,56554
slice_conceal_spare,timed_endpoints,54525
slice_conceal_spare,wire_length_um,4.76125e+06
