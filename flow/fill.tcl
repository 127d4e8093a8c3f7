# ------------------------------------------------------------------
# fill.tcl  filler cells in every free site of the routed rows
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
