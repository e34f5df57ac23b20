name,figure,value
serow_rue,bench_events_per_kcycle,1000
serow_rue,bench_latency_cycles,19
serow_rue,bench_power_from_ns,2.09796e+07
serow_rue,bench_power_to_ns,2.10116e+07
serow_rue,bench_reset_fall_ev_ready_ns,0
serow_rue,bench_reset_fall_res_valid_ns,0
serow_rue,bench_reset_fall_ring_out_valid_ns,0
serow_rue,bench_reset_misses_ev_ready,0
serow_rue,bench_reset_misses_res_valid,0
serow_rue,bench_reset_misses_ring_out_valid,0
serow_rue,bench_reset_point_ev_ready_ns,3.716
serow_rue,bench_reset_point_res_valid_ns,3.016
serow_rue,bench_reset_point_ring_out_valid_ns,23.75
serow_rue,bench_scan_from_ns,2.10119e+07
serow_rue,bench_scan_to_ns,2.10529e+07
serow_rue,cell_area_um2,871259
serow_rue,core_area_um2,3.45571e+06
serow_rue,die_area_um2,3.69781e+06
serow_rue,excepted_endpoints,608
serow_rue,exceptions,15
serow_rue,hold_slack_ns,0.102844
serow_rue,max_delays_ns,6.666
serow_rue,period_ns,6.666
serow_rue,power_mw,33.8644
serow_rue,setup_slack_ns,0.225703
serow_rue,synth_cells,38186
serow_rue,timed_endpoints,41596
serow_rue,wire_length_um,3.72444e+06
serow_rue_lr,bench_events_per_kcycle,1000
serow_rue_lr,bench_latency_cycles,19
serow_rue_lr,bench_power_from_ns,2.36176e+07
serow_rue_lr,bench_power_to_ns,2.36536e+07
serow_rue_lr,bench_reset_fall_ev_ready_ns,0
serow_rue_lr,bench_reset_fall_res_valid_ns,0
serow_rue_lr,bench_reset_fall_ring_out_valid_ns,0
serow_rue_lr,bench_reset_misses_ev_ready,0
serow_rue_lr,bench_reset_misses_res_valid,0
serow_rue_lr,bench_reset_misses_ring_out_valid,0
serow_rue_lr,bench_reset_point_ev_ready_ns,4.55
serow_rue_lr,bench_reset_point_res_valid_ns,3.85
serow_rue_lr,bench_reset_point_ring_out_valid_ns,23.75
serow_rue_lr,bench_scan_from_ns,2.3654e+07
serow_rue_lr,bench_scan_to_ns,2.37461e+07
serow_rue_lr,cell_area_um2,910364
serow_rue_lr,core_area_um2,4.79491e+06
serow_rue_lr,die_area_um2,5.07051e+06
serow_rue_lr,excepted_endpoints,612
serow_rue_lr,exceptions,15
serow_rue_lr,hold_slack_ns,0.127204
serow_rue_lr,max_delays_ns,7.5
serow_rue_lr,period_ns,7.5
serow_rue_lr,power_mw,34.588
serow_rue_lr,setup_slack_ns,0.579623
serow_rue_lr,synth_cells,40529
serow_rue_lr,timed_endpoints,42827
serow_rue_lr,wire_length_um,3.76197e+06
