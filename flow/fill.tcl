# ------------------------------------------------------------------
# fill.tcl  filler cells in every free site of the routed rows
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

# The placer fills beside each cell with fill of its own threshold
# voltage, so the fill cells are taken in every flavor that the design
# uses (LVT and SLVT, suffixes _L and _SL)
set flavors [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict set flavors $flavor 1
  }
}
set masters {}
foreach cell $fill_cells {
  regsub {_(R|L|SL)$} $cell "" base
  foreach flavor [dict keys $flavors] {
    lappend masters ${base}_$flavor
  }
}
puts "Route: fill cells [lsort $masters]"

filler_placement $masters
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
