# ------------------------------------------------------------------
# flat_timing.tcl  top and partitions timed flat, one mode and corner
# ------------------------------------------------------------------

# Run by sta from the project root, with VARS_TCL (the top's ORFS
# variables), TIMING_CORNER (slow or fast), SDC, ITERATION_NETLIST and
# DECODER_NETLIST. ITERATION_SPEF and DECODER_SPEF are empty for a
# trial without parasitics, which keeps the clocks ideal.

source $::env(VARS_TCL)

# ==================================================================
# Libraries and netlists
# ==================================================================

set corner_libs [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $corner_libs $::env(TIMING_CORNER)]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

read_verilog $::env(ITERATION_NETLIST)
read_verilog $::env(DECODER_NETLIST)
link_design fec_decoder

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "fec_iteration"} {
    lappend partitions [get_full_name $cell]
  }
}
puts "Partitions: [llength $partitions] ([join $partitions {, }])"

# ==================================================================
# Parasitics and constraints
# ==================================================================

set extracted [expr {$::env(DECODER_SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(DECODER_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(ITERATION_SPEF)
  }
  set ::clock_tree_built 1
}

read_sdc $::env(SDC)

# The top's SDC derates only its own typical-only macros, so the
# partitions' SRAMs get the derate of the partition's SDC here
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ==================================================================
# Slack
# ==================================================================

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "Slack: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, hold TNS %.1f ps" \
  $setup $hold [total_negative_slack -max] [total_negative_slack -min]]
