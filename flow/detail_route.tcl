# ------------------------------------------------------------------
# detail_route.tcl  detailed routing, fill and the routed reports
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

set reports $::env(REPORTS)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==================================================================
# Detailed routing
# ==================================================================

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/5_2_antennas.rpt

# ==================================================================
# Fill
# ==================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 -corner slow \
  > $reports/5_2_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/5_2_hold.rpt
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast), global route parasitics" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $::env(OUTPUT)
