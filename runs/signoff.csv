name,figure,value
rwv_part,bench_cycles,36711
rwv_part,bench_samples_per_cycle,32
rwv_part,cell_area_um2,498044
rwv_part,core_area_um2,940150
rwv_part,die_area_um2,956842
rwv_part,excepted_endpoints,0
rwv_part,exceptions,4
rwv_part,hold_slack_ns,0.084554
rwv_part,period_ns,8.333
rwv_part,power_mw,26.7042
rwv_part,setup_slack_ns,0.486331
rwv_part,synth_cells,26642
rwv_part,timed_endpoints,23134
rwv_part,wire_length_um,1.5232e+06
rwv_top,bench_cycles,36711
rwv_top,bench_samples_per_cycle,32
rwv_top,cell_area_um2,883979
rwv_top,core_area_um2,6.54487e+06
rwv_top,die_area_um2,6.6697e+06
rwv_top,excepted_endpoints,864
rwv_top,exceptions,14
rwv_top,hold_slack_ns,0.123883
rwv_top,max_delays_ns,8
rwv_top,period_ns,8.333
rwv_top,power_mw,160.827
rwv_top,setup_slack_ns,0.06956
rwv_top,synth_cells,39245
rwv_top,timed_endpoints,43052
rwv_top,wire_length_um,5.26806e+06
