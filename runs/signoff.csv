name,figure,value
serow_rue,bench_events_per_kcycle,1000
serow_rue,bench_latency_cycles,19
serow_rue,bench_power_from_ns,2.36044e+07
serow_rue,bench_power_to_ns,2.36404e+07
serow_rue,bench_scan_from_ns,2.36408e+07
serow_rue,bench_scan_to_ns,2.36868e+07
serow_rue,cell_area_um2,853610
serow_rue,core_area_um2,3.45571e+06
serow_rue,die_area_um2,3.69781e+06
serow_rue,excepted_endpoints,608
serow_rue,exceptions,15
serow_rue,hold_slack_ns,0.111162
serow_rue,max_delays_ns,7.5
serow_rue,period_ns,7.5
serow_rue,power_mw,26.2751
serow_rue,setup_slack_ns,0.591974
serow_rue,synth_cells,37757
serow_rue,timed_endpoints,41176
serow_rue,wire_length_um,3.71494e+06
