# ------------------------------------------------------------------
# global_route.tcl  global routing and repair on its parasitics
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

set reports $::env(REPORTS)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
foreach {layer adjustment} $global_route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ==================================================================
# Global routing
# ==================================================================

# Pin access is left to the detailed router. Run here too, it took ten
# minutes of the stage.
# Resistance-aware layer assignment, for long nets. Without it the
# top's configuration response, 660 um across the die, lost 1.2 ns in
# its wires at the first global route.
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt -resistance_aware -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $reports/5_1_before_repair.rpt
puts [format "Route: before repair, setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ==================================================================
# Repair
# ==================================================================

# The router follows the repairs, and reroutes the nets they touch. At
# the top, buffers that repair_design put over the partitions, not yet
# legalized, stopped that routing (GRT-0183, heap underflow), and the
# resizer routes new nets on its own whenever it reads global-route
# parasitics. There the repairs run on placement parasitics and the
# design is routed again after legalization.
set incremental [expr {![info exists global_route_incremental] || $global_route_incremental}]
if {$incremental} {
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}
# Slew is repaired with a margin where the settings give one, and again
# after hold repair: with none, 392 pins of the top's output queue kept
# up to 0.44 ns against 0.32 ns after global route (run 16), and 22
# with a margin of 20% (run 17)
set slew_margin [expr {[info exists repair_slew_margin] ? [list -slew_margin $repair_slew_margin] : {}}]
repair_design {*}$slew_margin

# Worst path only, as after the tree
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer" -repair_tns 0 \
  -skip_last_gasp -skip_gate_cloning
if {$route_hold_repair} {
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent $hold_buffer_percent
  puts [format "Route: %d hold buffers at global route" [expr {[llength [$block getInsts]] - $before}]]
}
if {[info exists repair_slew_margin]} {
  repair_design {*}$slew_margin
}

detailed_placement
if {$incremental} {
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
} else {
  global_route -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $reports/5_1_congestion_repaired.rpt -resistance_aware
}
check_placement -verbose
estimate_parasitics -global_routing

# ==================================================================
# Reports
# ==================================================================

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 -corner slow > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.rpt
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $::env(OUTPUT)
