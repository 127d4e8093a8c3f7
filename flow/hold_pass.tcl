# ------------------------------------------------------------------
# hold_pass.tcl  hold buffers counted from slack, in one pass
# ------------------------------------------------------------------

# The tool's hold repair times the design again after each buffer, one
# endpoint at a time. This pass reads the hold slack of each pin that it
# is given once, and puts one buffer beside the pin for each step of
# delay by which the pin misses the margin, with no timing update
# between insertions. A macro's pin takes its buffers at the pin itself,
# a cell's at the cell's origin. Returns the number of pins that missed
# and the number of buffers.
proc hold_pass {pins margin buffer step prefix} {
  set misses {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $margin} {
      lappend misses [list [get_full_name $pin] $slack]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach miss $misses {
    lassign $miss name slack
    set steps [expr {int(ceil(($margin - $slack) / $step))}]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$inst getLocation] x y
    }
    for {set count 0} {$count < $steps} {incr count} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
    }
  }
  return [list [llength $misses] $index]
}
