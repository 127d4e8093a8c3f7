# ------------------------------------------------------------------
# taps.tcl  well taps at the kit's pitch
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

# Rows were cut around the macros with their halos, so no halo here
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

global_connect

write_db $::env(OUTPUT)
