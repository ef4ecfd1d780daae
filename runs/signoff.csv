name,figure,value
rwv_part,bench_cycles,36711
rwv_part,bench_samples_per_cycle,32
rwv_part,cell_area_um2,484790
rwv_part,core_area_um2,940150
rwv_part,die_area_um2,956842
rwv_part,excepted_endpoints,0
rwv_part,exceptions,4
rwv_part,hold_slack_ns,0.089426
rwv_part,period_ns,8.333
rwv_part,power_mw,26.4471
rwv_part,setup_slack_ns,0.084742
rwv_part,synth_cells,25228
rwv_part,timed_endpoints,22672
rwv_part,wire_length_um,1.57355e+06
rwv_top,bench_cycles,36826
rwv_top,bench_samples_per_cycle,32
rwv_top,cell_area_um2,895508
rwv_top,core_area_um2,6.54487e+06
rwv_top,die_area_um2,6.6697e+06
rwv_top,excepted_endpoints,864
rwv_top,exceptions,14
rwv_top,hold_slack_ns,0.121026
rwv_top,max_delays_ns,8
rwv_top,period_ns,8.333
rwv_top,power_mw,160.214
rwv_top,setup_slack_ns,0.032102
rwv_top,synth_cells,39866
rwv_top,timed_endpoints,42592
rwv_top,wire_length_um,5.06123e+06
rwv_top_eco,bench_cycles,36812
rwv_top_eco,bench_samples_per_cycle,32
rwv_top_eco,cell_area_um2,890310
rwv_top_eco,core_area_um2,6.54487e+06
rwv_top_eco,die_area_um2,6.6697e+06
rwv_top_eco,excepted_endpoints,864
rwv_top_eco,exceptions,14
rwv_top_eco,hold_slack_ns,0.125143
rwv_top_eco,max_delays_ns,8
rwv_top_eco,period_ns,8.333
rwv_top_eco,power_mw,158.706
rwv_top_eco,setup_slack_ns,0.012651
rwv_top_eco,synth_cells,39356
rwv_top_eco,timed_endpoints,43150
rwv_top_eco,wire_length_um,5.05824e+06
