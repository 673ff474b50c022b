name,figure,value
chsim,bench_latency_ns,3531.25
chsim,bench_path_rate_ksps,316.57
chsim,cell_area_um2,868146
chsim,core_area_um2,3.45963e+06
chsim,die_area_um2,3.54101e+06
chsim,excepted_endpoints,2978
chsim,exceptions,33
chsim,hold_slack_ns,-3.40508
chsim,max_delays_ns,12.195
chsim,period_ns,12.195
chsim,power_mw,144.881
chsim,setup_slack_ns,-19.9061
chsim,synth_cells,78583
chsim,timed_endpoints,63011
chsim,wire_length_um,3.41889e+06
