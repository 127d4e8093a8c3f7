# ------------------------------------------------------------------
# handoff_sdc.tcl  a level's constraints, written out self-contained
# ------------------------------------------------------------------

# Run by openroad from the project root, with VARS_TCL (the level's ORFS
# variables), INPUT (the final database), SPEF, SDC (the level's
# constraints for one mode), OUTPUT, and for the top BLOCK_LIB (the
# partition's slow-corner Liberty). Timing is read at the slow corner.
#
# The project's SDCs place the port budgets against the register clock
# pin nearest the mean clock arrival, with the procedures of the
# sign-off tool's sdc.tcl. Read on the final database and its extracted
# parasitics, that choice is made here once, and write_sdc writes the
# constraints with the chosen pin named, so that the hand-off SDC reads
# without the sign-off tool.

source $::env(VARS_TCL)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(INPUT)
read_spef $::env(SPEF)

# Worst slack of all paths, of the paths from the inputs and of those to
# the outputs, setup and hold, in ps
proc port_slack {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
proc slack_line {} {
  puts [format "Handoff SDC slack: setup %.3f ps, hold %.3f ps; inputs %s / %s ps; outputs %s / %s ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [port_slack max -from [all_inputs]] [port_slack min -from [all_inputs]] \
    [port_slack max -to [all_outputs]] [port_slack min -to [all_outputs]]]
}

# With CHECK set, the session reads the written SDC instead and prints
# the same slack line, which the caller compares with the first one
set ::clock_tree_built 1
if {[info exists ::env(CHECK)]} {
  read_sdc $::env(OUTPUT)
  slack_line
  exit
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
slack_line

set references 0
foreach name [array names ::clock_arrival::chosen] {
  puts "Handoff SDC: port budgets of [lindex [split $name ,] 0] against [lindex [split $name ,] 1]"
  incr references
}
write_sdc -no_timestamp -digits 4 $::env(OUTPUT)

# The written file must not lean on the sign-off tool
set handle [open $::env(OUTPUT)]
set text [read $handle]
close $handle
if {[string first "/opt/signoff" $text] >= 0 || [string first "at_mean_arrival" $text] >= 0} {
  error "handoff_sdc: $::env(OUTPUT) still names the sign-off tool"
}
if {![regexp {set_input_delay} $text] || ![regexp {create_clock} $text]} {
  error "handoff_sdc: $::env(OUTPUT) has no clock or no input delay"
}
puts "Handoff SDC: $::env(OUTPUT), $references reference pins, [llength [split $text \n]] lines"
