name,figure,value
serow_rue,bench_events_per_kcycle,1000
serow_rue,bench_latency_cycles,19
serow_rue,bench_power_from_ns,177747
serow_rue,bench_power_to_ns,213740
serow_rue,bench_scan_from_ns,213987
serow_rue,bench_scan_to_ns,260068
serow_rue,cell_area_um2,830351
serow_rue,core_area_um2,3.45571e+06
serow_rue,die_area_um2,3.69781e+06
serow_rue,excepted_endpoints,608
serow_rue,exceptions,15
serow_rue,hold_slack_ns,0.107949
serow_rue,max_delays_ns,7.5
serow_rue,period_ns,7.5
serow_rue,power_mw,26.3006
serow_rue,setup_slack_ns,0.633795
serow_rue,synth_cells,38174
serow_rue,timed_endpoints,40856
serow_rue,wire_length_um,3.52934e+06
