name,figure,value
balloch_txas,bench_beats_per_cycle,1
balloch_txas,bench_latency_cycles,11
balloch_txas,cell_area_um2,9638.46
balloch_txas,core_area_um2,42334.5
balloch_txas,die_area_um2,43233.8
balloch_txas,excepted_endpoints,3516
balloch_txas,exceptions,21
balloch_txas,hold_slack_ns,0.015876
balloch_txas,max_delays_ns,15
balloch_txas,period_ns,1
balloch_txas,power_mw,100.268
balloch_txas,setup_slack_ns,0.078518
balloch_txas,synth_cells,39474
balloch_txas,timed_endpoints,63363
balloch_txas,wire_length_um,450846
balloch_txas_eco1,bench_beats_per_cycle,1
balloch_txas_eco1,bench_latency_cycles,11
balloch_txas_eco1,cell_area_um2,9638.81
balloch_txas_eco1,core_area_um2,42334.5
balloch_txas_eco1,die_area_um2,43233.8
balloch_txas_eco1,excepted_endpoints,3516
balloch_txas_eco1,exceptions,21
balloch_txas_eco1,hold_slack_ns,0.015876
balloch_txas_eco1,max_delays_ns,15
balloch_txas_eco1,period_ns,1
balloch_txas_eco1,power_mw,100.268
balloch_txas_eco1,setup_slack_ns,0.078518
balloch_txas_eco1,synth_cells,39201
balloch_txas_eco1,timed_endpoints,63363
balloch_txas_eco1,wire_length_um,450932
balloch_txas_eco2,bench_beats_per_cycle,1
balloch_txas_eco2,bench_latency_cycles,11
balloch_txas_eco2,cell_area_um2,9325.3
balloch_txas_eco2,core_area_um2,42334.5
balloch_txas_eco2,die_area_um2,43233.8
balloch_txas_eco2,excepted_endpoints,3518
balloch_txas_eco2,exceptions,21
balloch_txas_eco2,hold_slack_ns,0.007649
balloch_txas_eco2,max_delays_ns,15
balloch_txas_eco2,period_ns,1
balloch_txas_eco2,power_mw,99.9547
balloch_txas_eco2,setup_slack_ns,0.109827
balloch_txas_eco2,synth_cells,39304
balloch_txas_eco2,timed_endpoints,63368
balloch_txas_eco2,wire_length_um,486640
balloch_txas_rel22,bench_beats_per_cycle,1
balloch_txas_rel22,bench_latency_cycles,11
balloch_txas_rel22,cell_area_um2,9283.32
balloch_txas_rel22,core_area_um2,42334.5
balloch_txas_rel22,die_area_um2,43233.8
balloch_txas_rel22,excepted_endpoints,3528
balloch_txas_rel22,exceptions,21
balloch_txas_rel22,function_cell_area_um2,9224.02
balloch_txas_rel22,function_cells,49240
balloch_txas_rel22,hold_slack_ns,0.006535
balloch_txas_rel22,max_delays_ns,15
balloch_txas_rel22,period_ns,1
balloch_txas_rel22,power_mw,99.4788
balloch_txas_rel22,setup_slack_ns,0.09823
balloch_txas_rel22,synth_cells,39220
balloch_txas_rel22,timed_endpoints,63397
balloch_txas_rel22,wire_length_um,484396
balloch_txas_rel31,bench_beats_per_cycle,1
balloch_txas_rel31,bench_latency_cycles,11
balloch_txas_rel31,cell_area_um2,9190.07
balloch_txas_rel31,core_area_um2,35778.2
balloch_txas_rel31,die_area_um2,36605.1
balloch_txas_rel31,excepted_endpoints,3512
balloch_txas_rel31,exceptions,21
balloch_txas_rel31,function_cell_area_um2,9135.61
balloch_txas_rel31,function_cells,49155
balloch_txas_rel31,hold_slack_ns,0.007276
balloch_txas_rel31,max_delays_ns,15
balloch_txas_rel31,period_ns,1
balloch_txas_rel31,power_mw,86.1856
balloch_txas_rel31,setup_slack_ns,0.050141
balloch_txas_rel31,synth_cells,38805
balloch_txas_rel31,timed_endpoints,62473
balloch_txas_rel31,wire_length_um,456075
balloch_txas_rel41,bench_beats_per_cycle,1
balloch_txas_rel41,bench_latency_cycles,11
balloch_txas_rel41,cell_area_um2,9222.97
balloch_txas_rel41,core_area_um2,42334.5
balloch_txas_rel41,die_area_um2,43233.8
balloch_txas_rel41,excepted_endpoints,3548
balloch_txas_rel41,exceptions,21
balloch_txas_rel41,function_cell_area_um2,9163.68
balloch_txas_rel41,function_cells,51407
balloch_txas_rel41,hold_slack_ns,0.002227
balloch_txas_rel41,max_delays_ns,15.833
balloch_txas_rel41,period_ns,0.833
balloch_txas_rel41,power_mw,105.205
balloch_txas_rel41,setup_slack_ns,0.069787
balloch_txas_rel41,synth_cells,41549
balloch_txas_rel41,timed_endpoints,63969
balloch_txas_rel41,wire_length_um,480797
balloch_txas_rev2,bench_beats_per_cycle,1
balloch_txas_rev2,bench_latency_cycles,11
balloch_txas_rev2,cell_area_um2,9325.3
balloch_txas_rev2,core_area_um2,42334.5
balloch_txas_rev2,die_area_um2,43233.8
balloch_txas_rev2,excepted_endpoints,3518
balloch_txas_rev2,exceptions,21
balloch_txas_rev2,function_cell_area_um2,9266
balloch_txas_rev2,function_cells,49913
balloch_txas_rev2,hold_slack_ns,0.007686
balloch_txas_rev2,max_delays_ns,15
balloch_txas_rev2,period_ns,1
balloch_txas_rev2,power_mw,99.9531
balloch_txas_rev2,setup_slack_ns,0.109853
balloch_txas_rev2,synth_cells,39201
balloch_txas_rev2,timed_endpoints,63364
balloch_txas_rev2,wire_length_um,486472
balloch_txas_speed,bench_beats_per_cycle,1
balloch_txas_speed,bench_latency_cycles,11
balloch_txas_speed,cell_area_um2,9216.92
balloch_txas_speed,core_area_um2,42334.5
balloch_txas_speed,die_area_um2,43233.8
balloch_txas_speed,excepted_endpoints,3536
balloch_txas_speed,exceptions,21
balloch_txas_speed,function_cell_area_um2,9157.62
balloch_txas_speed,function_cells,51821
balloch_txas_speed,hold_slack_ns,0.007449
balloch_txas_speed,max_delays_ns,15.833
balloch_txas_speed,period_ns,0.833
balloch_txas_speed,power_mw,104.365
balloch_txas_speed,setup_slack_ns,0.064218
balloch_txas_speed,synth_cells,41150
balloch_txas_speed,timed_endpoints,63939
balloch_txas_speed,wire_length_um,477614
balloch_txas_ways4,bench_beats_per_cycle,1
balloch_txas_ways4,bench_latency_cycles,11
balloch_txas_ways4,cell_area_um2,9210.97
balloch_txas_ways4,core_area_um2,35778.2
balloch_txas_ways4,die_area_um2,36605.1
balloch_txas_ways4,excepted_endpoints,3500
balloch_txas_ways4,exceptions,21
balloch_txas_ways4,function_cell_area_um2,9156.52
balloch_txas_ways4,function_cells,49437
balloch_txas_ways4,hold_slack_ns,0.004317
balloch_txas_ways4,max_delays_ns,15
balloch_txas_ways4,period_ns,1
balloch_txas_ways4,power_mw,86.0344
balloch_txas_ways4,setup_slack_ns,0.067062
balloch_txas_ways4,synth_cells,38856
balloch_txas_ways4,timed_endpoints,62443
balloch_txas_ways4,wire_length_um,461054
