# ------------------------------------------------------------------
# pins.tcl  stream pins west and east, control pins south
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

set tech   [ord::get_db_tech]
set die    [$block getDieArea]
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

# Spread pins evenly over the free tracks of a layer along one edge
proc spread {names layer edge tracks} {
  global pin_length dbu
  set count [llength $names]
  set step  [expr {double([llength $tracks]) / $count}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list 0 $track]; set size [list $pin_length $width] }
      east  { set location [list 1e6 $track]; set size [list $pin_length $width] }
      south { set location [list $track 0]; set size [list $width $pin_length] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# ==================================================================
# Stream pins
# ==================================================================

# West and east pins stand beside the blocks that carry the stream (the
# partition's macro columns, the top's row of partitions), on tracks
# outside any framer band.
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
  if {$y < $side_bottom + $dbu || $y > $side_top - $dbu} {
    continue
  }
  if {[info exists band_pitch]} {
    set offset [expr {fmod(double($y - [$core yMin]) / $dbu - $band_offset, $band_pitch)}]
    if {$offset < 0} {
      set offset [expr {$offset + $band_pitch}]
    }
    if {$offset < $band_height + 0.2 || $offset > $band_pitch - 0.2} {
      continue
    }
  }
  lappend tracks [expr {double($y) / $dbu}]
}

spread [ports_of $west_pins] $side_layer west $tracks
spread [ports_of $east_pins] $side_layer east $tracks

# ==================================================================
# Control pins
# ==================================================================

# South pins take the middle half of the edge, under the central band
set grid   [$block findTrackGrid [$tech findLayer $south_layer]]
set width  [expr {[$core xMax] - [$core xMin]}]
set tracks {}
foreach x [$grid getGridX] {
  if {$x > [$core xMin] + $width / 4 && $x < [$core xMax] - $width / 4} {
    lappend tracks [expr {double($x) / $dbu}]
  }
}

spread [ports_of $south_pins] $south_layer south $tracks

write_db $::env(OUTPUT)
