# ------------------------------------------------------------------
# detail_route.tcl  detailed routing, first passes
# ------------------------------------------------------------------
# The first passes reroute every net and take hours at the partition,
# so they stop after a set number and write their database. The kit's
# technology LEF has no antenna rules and its library no diode, so the
# antenna check has nothing to find and there is no antenna repair.

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_util.tcl

set reports $::env(REPORTS)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==================================================================
# Detailed routing
# ==================================================================

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $detail_route_passes -verbose 1
check_antennas -report_file $reports/5_2_antennas.rpt
puts "Route: [count_violations $reports/5_2_route_drc.rpt] violations after $detail_route_passes passes"

write_db $::env(OUTPUT)
