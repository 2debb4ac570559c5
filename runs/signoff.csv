name,figure,value
dcu,bench_latency_cycles,22
dcu,bench_predictor_cycles,22
dcu,bench_shot_cycles,160
dcu,cell_area_um2,1.07829e+06
dcu,core_area_um2,3.27084e+06
dcu,die_area_um2,6.435e+06
dcu,excepted_endpoints,834
dcu,exceptions,25
dcu,hold_slack_ns,0.074824
dcu,max_delays_ns,7.4074
dcu,period_ns,7.4074
dcu,power_mw,26.5069
dcu,setup_slack_ns,0.893005
dcu,synth_cells,47332
dcu,timed_endpoints,47785
dcu,wire_length_um,4.35784e+06
dcu_150,bench_latency_cycles,22
dcu_150,bench_predictor_cycles,22
dcu_150,bench_shot_cycles,160
dcu_150,cell_area_um2,1.07829e+06
dcu_150,core_area_um2,3.27084e+06
dcu_150,die_area_um2,6.435e+06
dcu_150,excepted_endpoints,834
dcu_150,exceptions,25
dcu_150,hold_slack_ns,0.074824
dcu_150,max_delays_ns,6.6667
dcu_150,period_ns,6.6667
dcu_150,power_mw,28.5919
dcu_150,setup_slack_ns,0.174505
dcu_150,synth_cells,47332
dcu_150,timed_endpoints,47785
dcu_150,wire_length_um,4.35784e+06
