name,figure,value
fec_iteration,bench_cycles,9381
fec_iteration,cell_area_um2,10382
fec_iteration,core_area_um2,47138
fec_iteration,die_area_um2,48137.7
fec_iteration,excepted_endpoints,0
fec_iteration,exceptions,4
fec_iteration,hold_slack_ns,-0.015282
fec_iteration,period_ns,0.909
fec_iteration,power_mw,202.475
fec_iteration,setup_slack_ns,-0.105368
fec_iteration,synth_cells,64597
fec_iteration,timed_endpoints,38372
fec_iteration,wire_length_um,827152
