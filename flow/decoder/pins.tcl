# ------------------------------------------------------------------
# pins.tcl  top pins: streams west and east, scan at chain ends
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

set tech   [ord::get_db_tech]
set core   [$block getCoreArea]

# Ports in the order that the patterns give, buses by bit
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc place_on_edge {name layer edge position} {
  global pin_length dbu
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  switch $edge {
    west  { set location [list 0 $position]; set size [list $pin_length $width] }
    east  { set location [list 1e6 $position]; set size [list $pin_length $width] }
    south { set location [list $position 0]; set size [list $width $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# The grid's M5 strap pairs reach down to the south edge, so a south
# pin must not stand beside one: run 52 put scan_in[0] between the two
# straps of a pair, and the router left a spacing marker there against
# VDD. Spans in dbu, with 0.2 um of clearance on each side.
set strap_spans {}
set strap_clearance [expr {round(0.2 * $dbu)}]
set pair_width [expr {round((2 * $m5_width + $m5_spacing) * $dbu)}]
for {set centre [expr {[$core xMin] + round($m5_offset * $dbu)}]} {$centre < [$core xMax]} \
    {incr centre [expr {round($m5_pitch * $dbu)}]} {
  set low [expr {$centre - round($m5_width / 2 * $dbu)}]
  lappend strap_spans [list [expr {$low - $strap_clearance}] [expr {$low + $pair_width + $strap_clearance}]]
}

# Track of a layer nearest to a coordinate in um, not yet taken and,
# on M5, clear of the straps
proc free_track {layer axis position} {
  global block tech dbu taken strap_spans
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set best ""
  foreach track $tracks {
    if {[dict exists $taken $layer $track]} {
      continue
    }
    if {$layer eq "M5" && $axis eq "x"} {
      set blocked 0
      foreach span $strap_spans {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
    }
    set distance [expr {abs($track - $position * $dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $track
      set best_distance $distance
    }
  }
  dict set taken $layer $best 1
  return [expr {double($best) / $dbu}]
}

set taken {}

# ==================================================================
# Stream pins
# ==================================================================

# West and east pins are spread over the height of the row of
# partitions, which the input and output stages face
set side_bottom [$core yMax]
set side_top    [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $side_pin_master} {
    set side_bottom [expr {min($side_bottom, [[$inst getBBox] yMin])}]
    set side_top    [expr {max($side_top, [[$inst getBBox] yMax])}]
  }
}

set grid   [$block findTrackGrid [$tech findLayer $side_layer]]
set tracks {}
foreach y [$grid getGridY] {
  if {$y >= $side_bottom + $dbu && $y <= $side_top - $dbu} {
    lappend tracks [expr {double($y) / $dbu}]
  }
}

foreach {edge patterns} [list west $west_pins east $east_pins] {
  set names [ports_of $patterns]
  set step  [expr {double([llength $tracks]) / [llength $names]}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    place_on_edge [lindex $names $index] $side_layer $edge [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
  }
}

# ==================================================================
# Scan pins
# ==================================================================

# A scan port whose net reaches a partition pin stands under that pin,
# so chains 0 to 3 enter the first partition and leave the last one
# within the south band. The top's own chains end at the pins that the
# settings give, and their stitching runs from pin to pin.
set placed {}
foreach name [ports_of {scan_in* scan_out*}] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $side_pin_master} {
      set box [$iterm getBBox]
      set x [free_track $south_layer x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
      place_on_edge $name $south_layer south $x
      lappend placed $name
      break
    }
  }
}

dict for {name offset} $chain_pins {
  set edge [expr {$offset < 0 ? [$core xMax] : [$core xMin]}]
  set x [free_track $south_layer x [expr {double($edge) / $dbu + $offset}]]
  place_on_edge $name $south_layer south $x
  lappend placed $name
}

# The test enables drive every scan flop and every partition, so they
# stand in the middle of the south edge
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
foreach name [ports_of $south_pins] {
  if {$name ni $placed} {
    place_on_edge $name $south_layer south [free_track $south_layer x $middle]
    lappend placed $name
  }
}

puts "Pins: [llength $placed] scan pins on the south edge"

write_db $::env(OUTPUT)
