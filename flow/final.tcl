# ------------------------------------------------------------------
# final.tcl  extraction, final timing and the hand-off files
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extract.tcl

set reports $::env(REPORTS)
set stem    [file rootname $::env(OUTPUT)]
set_propagated_clock [all_clocks]

# ==================================================================
# Hand-off files
# ==================================================================

# Written ahead of extraction, which drops the detailed router's
# patches from the wiring. The netlist leaves out fill and taps, which
# carry no logic.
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

# ==================================================================
# Extraction
# ==================================================================

extract_routed $stem.spef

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

timing_line Final
report_design_area
