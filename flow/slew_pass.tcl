# ------------------------------------------------------------------
# slew_pass.tcl  slew repair from the extracted parasitics
# ------------------------------------------------------------------

# The resizer reads only its own estimates, which put run 27's worst
# routed slew (0.767 ns at ring/_08938_/A2) under the limit. This pass
# reads the violators on the parasitics loaded now (the extracted ones
# in the ECO round) and puts a buffer at the driver of each such net,
# which then drives the long wire. Clock nets are left to the tree.
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  return $nets
}

proc slew_pass {buffer label} {
  set nets [slew_violator_nets]
  set count 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [get_nets $name] -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${label}_$count
    incr count
  }
  puts [format "ECO: %d nets over the slew limit on the extracted parasitics, %d buffers" [dict size $nets] $count]
  return $count
}
