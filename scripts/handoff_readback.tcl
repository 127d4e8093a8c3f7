# ------------------------------------------------------------------
# handoff_readback.tcl  hand-off netlist, views and SPEF read back
# ------------------------------------------------------------------

# Run by openroad from the project root, with VARS_TCL (the level's ORFS
# variables), READBACK_CORNER (SS, TT or FF), NETLIST, DESIGN and SPEF, and for
# the top BLOCK_LEF, BLOCK_LIB and SDC. A Readback line is printed for
# each step that the caller judges.

source $::env(VARS_TCL)

# ==================================================================
# Kit and partition views
# ==================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $corner_libs $::env(READBACK_CORNER)]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

set block_lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : ""}]
if {$block_lef ne ""} {
  read_lef $block_lef
  read_liberty $::env(BLOCK_LIB)
  set master [[ord::get_db] findMaster fec_iteration]
  set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  puts [format "Readback: LEF macro fec_iteration %.3f by %.3f um, %d pins" \
    [expr {[$master getWidth] / $um}] [expr {[$master getHeight] / $um}] [llength [$master getMTerms]]]
  set cell [get_lib_cells */fec_iteration]
  puts "Readback: Liberty cell [get_full_name $cell], [llength [get_lib_pins -of_objects $cell]] pins"
}

# ==================================================================
# Netlist
# ==================================================================

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

puts "Readback: linked $::env(DESIGN), [llength [get_cells *]] instances"
if {$block_lef ne ""} {
  puts "Readback: partitions [llength [get_cells -quiet -filter {ref_name == fec_iteration} *]] fec_iteration instances"
}

# ==================================================================
# Parasitics and timing
# ==================================================================

read_spef $::env(SPEF)
report_parasitic_annotation

if {[info exists ::env(SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts [format "Readback: WNS setup %.1f ps, hold %.1f ps at %s" \
    [worst_slack -max] [worst_slack -min] $::env(READBACK_CORNER)]
}
