name,figure,value
cootehill_atc,bench_refit_cycles,46708
cootehill_atc,bench_tune_latency_cycles,21
cootehill_atc,cell_area_um2,19012.5
cootehill_atc,core_area_um2,51751.1
cootehill_atc,die_area_um2,53074.2
cootehill_atc,excepted_endpoints,5040
cootehill_atc,exceptions,39
cootehill_atc,hold_slack_ns,0.002485
cootehill_atc,max_delays_ns,3.8745
cootehill_atc,multicycles,3
cootehill_atc,period_ns,1
cootehill_atc,power_mw,109.3
cootehill_atc,setup_slack_ns,4.7e-05
cootehill_atc,synth_cells,128805
cootehill_atc,timed_endpoints,110815
cootehill_atc,wire_length_um,764445
