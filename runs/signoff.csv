name,figure,value
chsim,bench_latency_ns,3531.25
chsim,bench_path_rate_ksps,316.57
chsim,cell_area_um2,984583
chsim,core_area_um2,3.45963e+06
chsim,die_area_um2,3.54101e+06
chsim,excepted_endpoints,3440
chsim,exceptions,34
chsim,hold_slack_ns,0.043565
chsim,max_delays_ns,12.195
chsim,period_ns,12.195
chsim,power_mw,154.469
chsim,setup_slack_ns,0.021711
chsim,synth_cells,79545
chsim,timed_endpoints,55974
chsim,wire_length_um,3.88194e+06
