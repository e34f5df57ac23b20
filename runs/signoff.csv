name,figure,value
serow_rue,bench_events_per_kcycle,1000
serow_rue,bench_latency_cycles,19
serow_rue,bench_power_from_ns,177753
serow_rue,bench_power_to_ns,213747
serow_rue,bench_scan_from_ns,213993
serow_rue,bench_scan_to_ns,260074
serow_rue,cell_area_um2,840956
serow_rue,core_area_um2,3.45571e+06
serow_rue,die_area_um2,3.69781e+06
serow_rue,excepted_endpoints,610
serow_rue,exceptions,15
serow_rue,hold_slack_ns,0.107233
serow_rue,max_delays_ns,7.5
serow_rue,period_ns,7.5
serow_rue,power_mw,25.7921
serow_rue,setup_slack_ns,0.720106
serow_rue,synth_cells,37756
serow_rue,timed_endpoints,40962
serow_rue,wire_length_um,3.62723e+06
serow_rue_eco,bench_events_per_kcycle,1000
serow_rue_eco,bench_latency_cycles,19
serow_rue_eco,bench_power_from_ns,177753
serow_rue_eco,bench_power_to_ns,213747
serow_rue_eco,bench_scan_from_ns,213993
serow_rue_eco,bench_scan_to_ns,260074
serow_rue_eco,cell_area_um2,840956
serow_rue_eco,core_area_um2,3.45571e+06
serow_rue_eco,die_area_um2,3.69781e+06
serow_rue_eco,excepted_endpoints,610
serow_rue_eco,exceptions,15
serow_rue_eco,hold_slack_ns,0.107912
serow_rue_eco,max_delays_ns,7.5
serow_rue_eco,period_ns,7.5
serow_rue_eco,power_mw,25.7989
serow_rue_eco,setup_slack_ns,0.514141
serow_rue_eco,synth_cells,37806
serow_rue_eco,timed_endpoints,41140
serow_rue_eco,wire_length_um,3.67367e+06
