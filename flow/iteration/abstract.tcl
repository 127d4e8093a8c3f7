# ------------------------------------------------------------------
# abstract.tcl  placed partition views for the top's placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

# The functional mode, as the top is placed for it
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# These views come from ideal clocks and placement parasitics. They
# serve the top's placement only, and the routed block replaces them.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
write_timing_model -library_name fec_iteration_placed $::env(OUTPUT_LIB)
