# ------------------------------------------------------------------
# final.tcl  extraction, final timing and the hand-off files
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

set reports $::env(REPORTS)
set stem    [file rootname $::env(OUTPUT)]
set_propagated_clock [all_clocks]

# ==================================================================
# Extraction
# ==================================================================

# The kit gives M8 and M9 no resistance, so the top's grid layers take
# the extraction rules' figures
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0.0
}

# The kit has one rule set, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef

# ==================================================================
# Reports
# ==================================================================

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 -corner slow > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 -corner fast \
  > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew > $reports/6_final_skew.rpt
report_design_area > $reports/6_final_area.rpt

puts [format "Final: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_design_area

# ==================================================================
# Hand-off files
# ==================================================================

# The netlist leaves out fill and taps, which carry no logic
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $stem.v
write_def $stem.def
write_db $::env(OUTPUT)
