name,figure,value
fec_iteration,bench_cycles,9381
fec_iteration,cell_area_um2,10886.1
fec_iteration,core_area_um2,47154.6
fec_iteration,die_area_um2,48154.4
fec_iteration,excepted_endpoints,0
fec_iteration,exceptions,4
fec_iteration,hold_slack_ns,-0.011215
fec_iteration,period_ns,0.909
fec_iteration,power_mw,206.493
fec_iteration,setup_slack_ns,-0.070083
fec_iteration,synth_cells,64591
fec_iteration,timed_endpoints,38364
fec_iteration,wire_length_um,814204
