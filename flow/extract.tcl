# ------------------------------------------------------------------
# extract.tcl  extraction of a routed database for both corners
# ------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, so the top's grid layers take
# the extraction rules' figures. The kit has one rule set, read for
# both corners.
proc extract_routed {spef} {
  foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.0
  }
  if {![info exists ::extract_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extract_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# One line of slack at both corners, for the log
proc timing_line {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
