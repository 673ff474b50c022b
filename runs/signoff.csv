name,figure,value
chsim,bench_latency_ns,3531.25
chsim,bench_path_rate_ksps,316.57
chsim,cell_area_um2,983725
chsim,core_area_um2,3.45963e+06
chsim,die_area_um2,3.54101e+06
chsim,excepted_endpoints,3440
chsim,exceptions,34
chsim,hold_slack_ns,0.045128
chsim,max_delays_ns,12.195
chsim,period_ns,12.195
chsim,power_mw,154.458
chsim,setup_slack_ns,0.00122
chsim,synth_cells,79545
chsim,timed_endpoints,55974
chsim,wire_length_um,3.88117e+06
