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

# Nets over the slew limit whose far sinks see a long, resistive wire: a
# stronger driver cannot help there. Run 50's scan-enable nets ran from
# a BUFx24 to 35 SE pins up to 40 um away, and the pins beyond 30 um read
# 0.32 to 0.36 ns extracted. Each such net's sinks farther than REACH um
# from its driver move to one new buffer at their centre; the nearer
# sinks stay on the driver. A net with no sink that far gets a buffer at
# its driver, as slew_pass does. Returns the number of buffers.
proc slew_split_pass {buffer reach label} {
  set nets  [slew_violator_nets]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell  [lindex [get_lib_cells */$buffer] 0]
  set count 0
  set split 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {hypot($x - $driver_x, $y - $driver_y) > $reach * $dbu} {
        lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] > 0} {
      set x [expr {$sum_x / [llength $far] / $dbu}]
      set y [expr {$sum_y / [llength $far] / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins $far -location [list $x $y] \
        -buffer_name ${label}_$count -net_name ${label}_net_$count
      puts [format "ECO: %s, %d of its sinks beyond %g um to %s at (%.1f, %.1f) um" $name [llength $far] \
        $reach ${label}_$count $x $y]
      incr split
    } else {
      insert_buffer -net [get_nets $name] -buffer_cell $cell \
        -location [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]] -buffer_name ${label}_$count
    }
    incr count
  }
  puts [format "ECO: %d nets over the slew limit, %d buffers (%d at far sinks)" [dict size $nets] $count $split]
  return $count
}
