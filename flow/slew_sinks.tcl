# ------------------------------------------------------------------
# slew_sinks.tcl  slew repair with a buffer at the sinks
# ------------------------------------------------------------------

# The resizer sizes and buffers on placement estimates inside an
# incremental route, and the router then lays some of its long wires on
# M2 and M3. Run 52's output-queue data nets ran 170 um on those layers
# from a BUFx24 at the south edge to 16 D pins in the output stage and
# read 0.40 ns on the router's parasitics and 0.44 ns extracted, where a
# stronger driver cannot help. Each net over the slew limit on the
# parasitics loaded now gets one buffer, driving all its sinks, where
# their centre stands more than REACH um from the driver, and at the
# driver otherwise. The far buffer stands at the sinks' centre where
# there are several, and halfway to a single sink, or at a corner of
# the L between driver and sink where halfway lies in a hardened block.
# Clock nets are left to the tree. Returns the number of buffers.

proc slew_sink_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slew_sink_in_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc slew_sink_point {driver_x driver_y sink_x sink_y} {
  set candidates [list \
    [list [expr {($driver_x + $sink_x) / 2.0}] [expr {($driver_y + $sink_y) / 2.0}]] \
    [list $driver_x $sink_y] [list $sink_x $driver_y]]
  foreach point $candidates {
    if {![slew_sink_in_block {*}$point]} {
      return $point
    }
  }
  return [list $sink_x $sink_y]
}

proc slew_sink_pass {buffer reach label} {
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

  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set cell  [lindex [get_lib_cells */$buffer] 0]
  set count 0
  set far   0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [slew_sink_pin_centre $driver] driver_x driver_y

    set loads {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [slew_sink_pin_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend loads $pin
    }
    if {[llength $loads] == 0} {
      continue
    }
    set centre_x [expr {double($sum_x) / [llength $loads]}]
    set centre_y [expr {double($sum_y) / [llength $loads]}]

    if {hypot($centre_x - $driver_x, $centre_y - $driver_y) > $reach * $dbu} {
      if {[llength $loads] == 1} {
        lassign [slew_sink_point $driver_x $driver_y $centre_x $centre_y] centre_x centre_y
      }
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
        -buffer_name ${label}_$count -net_name ${label}_net_$count
      incr far
    } else {
      insert_buffer -net [get_nets $name] -buffer_cell $cell \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
        -buffer_name ${label}_$count
    }
    incr count
  }
  puts [format "Route: %d nets over the slew limit, %d buffers (%d at the sinks)" [dict size $nets] $count $far]
  return $count
}
