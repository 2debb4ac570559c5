name,figure,value
dcu,bench_latency_cycles,22
dcu,bench_predictor_cycles,22
dcu,bench_shot_cycles,160
dcu,cell_area_um2,1.05766e+06
dcu,core_area_um2,3.27084e+06
dcu,die_area_um2,6.435e+06
dcu,excepted_endpoints,838
dcu,exceptions,25
dcu,hold_slack_ns,0.081974
dcu,max_delays_ns,7.4074
dcu,period_ns,7.4074
dcu,power_mw,25.2429
dcu,setup_slack_ns,0.522845
dcu,synth_cells,46532
dcu,timed_endpoints,47184
dcu,wire_length_um,4.35852e+06
