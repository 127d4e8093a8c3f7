name,figure,value
fec_decoder,bench_cycles,19487
fec_decoder,bench_iteration0_flip_rmw_max_cycles,2
fec_decoder,bench_iteration0_flip_writes,3858
fec_decoder,bench_iteration0_macro_busy_max_pct,26.87
fec_decoder,bench_iteration0_macro_busy_mean_pct,26.6
fec_decoder,bench_iteration0_macro_busy_min_pct,26.43
fec_decoder,bench_iteration0_ring_beats_per_cycle,0.8182
fec_decoder,bench_iteration1_flip_rmw_max_cycles,2
fec_decoder,bench_iteration1_flip_writes,1767
fec_decoder,bench_iteration1_macro_busy_max_pct,25.69
fec_decoder,bench_iteration1_macro_busy_mean_pct,25.48
fec_decoder,bench_iteration1_macro_busy_min_pct,25.23
fec_decoder,bench_iteration1_ring_beats_per_cycle,0.8182
fec_decoder,bench_iteration2_flip_rmw_max_cycles,2
fec_decoder,bench_iteration2_flip_writes,818
fec_decoder,bench_iteration2_macro_busy_max_pct,25.09
fec_decoder,bench_iteration2_macro_busy_mean_pct,24.98
fec_decoder,bench_iteration2_macro_busy_min_pct,24.82
fec_decoder,bench_iteration2_ring_beats_per_cycle,0.8182
fec_decoder,bench_iteration3_flip_rmw_max_cycles,2
fec_decoder,bench_iteration3_flip_writes,290
fec_decoder,bench_iteration3_macro_busy_max_pct,24.77
fec_decoder,bench_iteration3_macro_busy_mean_pct,24.7
fec_decoder,bench_iteration3_macro_busy_min_pct,24.6
fec_decoder,bench_iteration3_ring_beats_per_cycle,0.8182
fec_decoder,bench_latency_excess_cycles,33
fec_decoder,bench_line_rate_gbps,115.21
fec_decoder,bench_lost_beats,0
fec_decoder,cell_area_um2,2926.77
fec_decoder,core_area_um2,246602
fec_decoder,die_area_um2,251236
fec_decoder,excepted_endpoints,70
fec_decoder,exceptions,14
fec_decoder,hold_slack_ns,0.002925
fec_decoder,max_delays_ns,0.9
fec_decoder,period_ns,0.909
fec_decoder,power_mw,849.104
fec_decoder,setup_slack_ns,0.006883
fec_decoder,synth_cells,12390
fec_decoder,timed_endpoints,13841
fec_decoder,wire_length_um,219344
fec_iteration,bench_cycles,9381
fec_iteration,bench_flip_rmw_max_cycles,2
fec_iteration,bench_flip_writes,1255
fec_iteration,bench_macro_busy_max_pct,26.39
fec_iteration,bench_macro_busy_mean_pct,25.89
fec_iteration,bench_macro_busy_min_pct,25.44
fec_iteration,bench_ring_beats_per_cycle,0.8182
fec_iteration,cell_area_um2,10609.5
fec_iteration,core_area_um2,47486.8
fec_iteration,die_area_um2,48490.2
fec_iteration,excepted_endpoints,0
fec_iteration,exceptions,4
fec_iteration,hold_slack_ns,-0.000833
fec_iteration,period_ns,0.909
fec_iteration,power_mw,204.496
fec_iteration,setup_slack_ns,0.006247
fec_iteration,synth_cells,65451
fec_iteration,timed_endpoints,39376
fec_iteration,wire_length_um,808088
