name,figure,value
serow_rue,bench_events_per_kcycle,1000
serow_rue,bench_latency_cycles,19
serow_rue,bench_power_from_ns,2.09796e+07
serow_rue,bench_power_to_ns,2.10116e+07
serow_rue,bench_scan_from_ns,2.10119e+07
serow_rue,bench_scan_to_ns,2.10529e+07
serow_rue,cell_area_um2,864892
serow_rue,core_area_um2,3.45571e+06
serow_rue,die_area_um2,3.69781e+06
serow_rue,excepted_endpoints,610
serow_rue,exceptions,16
serow_rue,hold_slack_ns,0.12292
serow_rue,max_delays_ns,11.999
serow_rue,period_ns,6.666
serow_rue,power_mw,33.3145
serow_rue,setup_slack_ns,0.109295
serow_rue,synth_cells,38110
serow_rue,timed_endpoints,41596
serow_rue,wire_length_um,3.62672e+06
serow_rue_lr,bench_events_per_kcycle,1000
serow_rue_lr,bench_latency_cycles,19
serow_rue_lr,bench_power_from_ns,2.36176e+07
serow_rue_lr,bench_power_to_ns,2.36536e+07
serow_rue_lr,bench_scan_from_ns,2.3654e+07
serow_rue_lr,bench_scan_to_ns,2.37461e+07
serow_rue_lr,cell_area_um2,903923
serow_rue_lr,core_area_um2,4.79491e+06
serow_rue_lr,die_area_um2,5.07051e+06
serow_rue_lr,excepted_endpoints,614
serow_rue_lr,exceptions,16
serow_rue_lr,hold_slack_ns,0.13352
serow_rue_lr,max_delays_ns,13.5
serow_rue_lr,period_ns,7.5
serow_rue_lr,power_mw,34.4
serow_rue_lr,setup_slack_ns,0.593887
serow_rue_lr,synth_cells,40544
serow_rue_lr,timed_endpoints,42827
serow_rue_lr,wire_length_um,3.82981e+06
