name,figure,value
dcu,bench_latency_cycles,22
dcu,bench_predictor_cycles,22
dcu,bench_shot_cycles,160
dcu,cell_area_um2,1.07672e+06
dcu,core_area_um2,3.27084e+06
dcu,die_area_um2,6.435e+06
dcu,excepted_endpoints,720
dcu,exceptions,25
dcu,hold_slack_ns,0.086738
dcu,max_delays_ns,7.4074
dcu,period_ns,7.4074
dcu,power_mw,26.0007
dcu,setup_slack_ns,0.964711
dcu,synth_cells,47234
dcu,timed_endpoints,47736
dcu,wire_length_um,4.33279e+06
dcu_150,bench_latency_cycles,22
dcu_150,bench_predictor_cycles,22
dcu_150,bench_shot_cycles,160
dcu_150,cell_area_um2,1.07672e+06
dcu_150,core_area_um2,3.27084e+06
dcu_150,die_area_um2,6.435e+06
dcu_150,excepted_endpoints,720
dcu_150,exceptions,25
dcu_150,hold_slack_ns,0.086738
dcu_150,max_delays_ns,6.6667
dcu_150,period_ns,6.6667
dcu_150,power_mw,28.0293
dcu_150,setup_slack_ns,0.246211
dcu_150,synth_cells,47234
dcu_150,timed_endpoints,47736
dcu_150,wire_length_um,4.33279e+06
