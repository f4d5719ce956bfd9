name,figure,value
balloch_txas,bench_beats_per_cycle,1
balloch_txas,bench_latency_cycles,11
balloch_txas,cell_area_um2,9577.21
balloch_txas,core_area_um2,42334.5
balloch_txas,die_area_um2,43233.8
balloch_txas,excepted_endpoints,3156
balloch_txas,exceptions,20
balloch_txas,hold_slack_ns,0.011364
balloch_txas,max_delays_ns,15
balloch_txas,period_ns,1
balloch_txas,power_mw,100.085
balloch_txas,setup_slack_ns,0.077815
balloch_txas,synth_cells,39474
balloch_txas,timed_endpoints,51243
balloch_txas,wire_length_um,451366
