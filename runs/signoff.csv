name,figure,value
rwv_part,bench_cycles,36711
rwv_part,bench_samples_per_cycle,32
rwv_part,cell_area_um2,489264
rwv_part,core_area_um2,940150
rwv_part,die_area_um2,956842
rwv_part,excepted_endpoints,0
rwv_part,exceptions,4
rwv_part,hold_slack_ns,0.077428
rwv_part,period_ns,8.333
rwv_part,power_mw,26.7529
rwv_part,setup_slack_ns,0.213446
rwv_part,synth_cells,25724
rwv_part,timed_endpoints,23134
rwv_part,wire_length_um,1.5758e+06
