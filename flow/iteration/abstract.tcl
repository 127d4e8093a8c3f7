# ------------------------------------------------------------------
# abstract.tcl  placed partition views for the top's placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

# The functional mode, as the top is placed for it
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# These views serve the top's placement only, and the routed block's
# views replace them.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
write_timing_model -library_name fec_iteration_placed $::env(OUTPUT_LIB)

# The block has no clock tree yet, so the model's clock tree paths hold
# the delay of one unbuffered net into 9,000 clock pins (about 2 ns).
# They are taken out, and the top sees the block's clock ideal, like
# its own.
set handle [open $::env(OUTPUT_LIB)]
set lines  [split [read $handle] "\n"]
close $handle
set kept  {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {clock_tree_path} [join $group "\n"]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set handle [open $::env(OUTPUT_LIB) w]
puts -nonewline $handle [join $kept "\n"]
close $handle
