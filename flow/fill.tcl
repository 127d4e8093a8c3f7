# ------------------------------------------------------------------
# fill.tcl  filler cells in every free site of the routed rows
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

source $::env(FLOW_DIR)/route_util.tcl

# The placer fills beside each cell with fill of its own threshold
# voltage, so the fill cells are taken in every flavor that the design
# uses (LVT and SLVT, suffixes _L and _SL)
set masters [fill_masters $block $fill_cells]
puts "Route: fill cells $masters"
filler_placement $masters
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
