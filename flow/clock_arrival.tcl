# ------------------------------------------------------------------
# clock_arrival.tcl  arrival at a pin, sourced by the clock stages
# ------------------------------------------------------------------

# Rising-edge arrival at a pin at the slow corner, or an empty string
# where the pin has none. Arrivals exist only once timing has been
# updated.
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}
