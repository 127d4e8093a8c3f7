# ------------------------------------------------------------------
# check_floorplan.tcl  placed partition against floorplan and scan targets
# ------------------------------------------------------------------

# Run from the project root by openroad, with VARS_TCL, SETTINGS and
# INPUT (a database with stitched chains). FAULT plants one fault
# first: orientation, halo, pin, chain, band or layer.

source $::env(VARS_TCL)
source $::env(SETTINGS)
read_db $::env(INPUT)

set fault    [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set failures 0
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}

# ==================================================================
# Planted faults
# ==================================================================

switch $fault {
  "" {}
  orientation {
    [lindex $macros 0] setPlacementStatus PLACED
    [lindex $macros 0] setOrient R0
    [lindex $macros 0] setPlacementStatus FIRM
    puts "Planted: [[lindex $macros 0] getName] set to R0"
  }
  halo {
    set box [[lindex $macros 0] getBBox]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
        puts "Planted: [$inst getName] moved beside [[lindex $macros 0] getName]"
        break
      }
    }
  }
  pin {
    set pin [lindex [[$block findBTerm {in_data[0]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [$tech findLayer $south_layer] [$core xMin] [$die yMin] \
      [expr {[$core xMin] + 24}] [expr {[$die yMin] + 500}]
    puts "Planted: in_data\[0\] moved to the south edge"
  }
  chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        puts "Planted: SI of [$inst getName] cut"
        break
      }
    }
  }
  band {
    odb::dbObstruction_destroy [lindex [$block getObstructions] 0]
    puts "Planted: first M6 band removed"
  }
  layer {
    set pin [lindex [[$block findBTerm {out_data[0]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [$tech findLayer M7] {*}$shape
    puts "Planted: out_data\[0\] pin moved to M7"
  }
  default {
    error "unknown fault $fault"
  }
}

# ==================================================================
# Outline and utilization
# ==================================================================

set width  [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILL* [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set used [expr {$area / ($width * $height)}]
puts [format "Outline: core %.2f x %.2f um, aspect %.2f, utilization %.1f%%" \
  $width $height [expr {$height / $width}] [expr {100 * $used}]]

# Cells, taps and macros over the core. Scan, taps and repair add to
# the starting figure, which the outline was derived from.
if {$utilization != 0.48} {
  fail "starting utilization is $utilization, not 0.48"
}
if {$used < $utilization || $used > $utilization + 0.12} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $used}] \
    [expr {100 * $utilization}] [expr {100 * $utilization + 12}]]
}
if {abs($height / $width - $aspect_ratio) > 0.1 * $aspect_ratio} {
  fail [format "aspect %.2f is not near %.1f" [expr {$height / $width}] $aspect_ratio]
}

# ==================================================================
# Macros and halos
# ==================================================================

set channel [expr {round($channel_width * $dbu)}]
set halo    [expr {round($macro_halo * $dbu)}]
set rows    [llength $macros]
set place   {}

foreach inst $macros {
  if {![regexp $macro_pattern [$inst getName] -> index]} {
    fail "macro [$inst getName] has no ring index"
    continue
  }
  dict set place [expr {$index / 2}] [expr {$index % 2 ? "high" : "low"}] $inst
}
if {[dict size $place] != 10} {
  fail "[dict size $place] macro pairs found, not 10"
}

# A macro's signal pins lie on its west or east edge
proc pin_edge {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set bbox [$inst getBBox]
      return [expr {abs([$box xMin] - [$bbox xMin]) < abs([$box xMax] - [$bbox xMax]) ? "west" : "east"}]
    }
  }
}

dict for {pair halves} $place {
  if {![dict exists $halves low] || ![dict exists $halves high]} {
    fail "pair $pair lacks a half"
    continue
  }
  set low  [dict get $halves low]
  set high [dict get $halves high]
  set low_box  [$low getBBox]
  set high_box [$high getBBox]
  if {[pin_edge $low] ne "east" || [pin_edge $high] ne "west"} {
    fail "pair $pair: low pins face [pin_edge $low], high pins face [pin_edge $high]"
  }
  if {[$low getOrient] ne "MY" || [$high getOrient] ne "R0"} {
    fail "pair $pair: orientations [$low getOrient] and [$high getOrient], not MY and R0"
  }
  if {[$high_box xMin] - [$low_box xMax] != $channel} {
    fail "pair $pair: channel is [um [expr {[$high_box xMin] - [$low_box xMax]}]] um"
  }
  if {[$low_box yMin] != [$high_box yMin]} {
    fail "pair $pair: halves at different heights"
  }
  set west [expr {$pair < $pairs_per_column}]
  if {$west && [$low_box xMin] != [$core xMin]} {
    fail "pair $pair: low macro not flush with the west core edge"
  }
  if {!$west && [$high_box xMax] != [$core xMax]} {
    fail "pair $pair: high macro not flush with the east core edge"
  }
}

# No row and no cell inside a macro's halo
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
proc inside_keepout {box} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set name [inside_keepout [$row getBBox]]
  if {$name ne ""} {
    fail "row [$row getName] enters the halo of $name"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [inside_keepout [$inst getBBox]] ne ""} {
    if {[incr intruders] <= 5} {
      fail "cell [$inst getName] inside the halo of [inside_keepout [$inst getBBox]]"
    }
  }
}

# ==================================================================
# Pins
# ==================================================================

set stack_bottom [$core yMax]
foreach inst $macros {
  set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
}

proc in_band {y0 y1} {
  global core dbu band_offset band_pitch band_height
  set bottom [expr {[$core yMin] + round($band_offset * $dbu)}]
  while {$bottom < [$core yMax]} {
    set top [expr {$bottom + round($band_height * $dbu)}]
    if {$y0 < $top && $y1 > $bottom} {
      return 1
    }
    set bottom [expr {$bottom + round($band_pitch * $dbu)}]
  }
  return 0
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[matches $name $west_pins]} {
    set ok [expr {[$box xMin] == [$die xMin] && $layer eq $side_layer &&
                  [$box yMin] >= $stack_bottom && ![in_band [$box yMin] [$box yMax]]}]
    set want "west edge on $side_layer beside the macro columns"
  } elseif {[matches $name $east_pins]} {
    set ok [expr {[$box xMax] == [$die xMax] && $layer eq $side_layer &&
                  [$box yMin] >= $stack_bottom && ![in_band [$box yMin] [$box yMax]]}]
    set want "east edge on $side_layer beside the macro columns"
  } elseif {[matches $name $south_pins]} {
    set ok [expr {[$box yMin] == [$die yMin] && $layer eq $south_layer}]
    set want "south edge on $south_layer"
  } else {
    set ok 0
    set want "a side"
  }
  if {!$ok && [incr misplaced] <= 10} {
    fail "pin $name on $layer at ([um [$box xMin]], [um [$box yMin]]) is not on the $want"
  }
}

# ==================================================================
# Routing layers
# ==================================================================

# Signals, pins and supplies stay on M1 to M6
set top_layer [[$tech findLayer M6] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
if {[[$tech findLayer $highest] getRoutingLevel] > $top_layer} {
  fail "signal layers $signal_layers reach above M6"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# One M6 band of band_height in every band_pitch, across the die
set bands 0
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} {
    continue
  }
  incr bands
  set blocked [expr {$blocked + double([$box getDY]) * [$box getDX]}]
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    fail "M6 band at [um [$box yMin]] um does not cross the die"
  }
}
set expected [expr {int(ceil(($height - $band_offset) / $band_pitch))}]
if {$bands != $expected} {
  fail "$bands M6 bands, not $expected"
}
set share [expr {$blocked / ([$die dx] * double([$core dy]))}]
puts [format "Bands: %d M6 bands, %.1f%% of the M6 area" $bands [expr {100 * $share}]]
if {abs($share - $band_height / $band_pitch) > 0.03} {
  fail [format "M6 bands take %.1f%% of M6, not one third" [expr {100 * $share}]]
}

# Supply straps: M6 only between the bands, M5 through them
set m5_in_band 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M6" && [in_band [$box yMin] [$box yMax]]} {
        fail "$net M6 strap at [um [$box yMin]] um inside a band"
      }
      if {$layer eq "M5" && [$box getDY] > round($band_pitch * $dbu)} {
        incr m5_in_band
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "$net strap on $layer"
      }
    }
  }
}
if {!$m5_in_band} {
  fail "no M5 strap crosses a band"
}

# ==================================================================
# Scan chains
# ==================================================================

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chain   $scan_first_chain
set visited 0
foreach {clock count} $scan_chains {
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    set source [$block findBTerm "scan_in\[$chain\]"]
    set sink   [$block findBTerm "scan_out\[$chain\]"]
    if {$source eq "NULL" || $sink eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out port"
      incr chain
      continue
    }
    set net    [$source getNet]
    set length 0
    set last   ""
    set ended  0
    while {$net ne "NULL"} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] [$sink getName]] >= 0} {
        set ended 1
        break
      }
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      if {[clock_of $next] ne $clock} {
        fail "chain $chain: [$next getName] is on [clock_of $next], not $clock"
      }
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$length > $scan_flops} {
        fail "chain $chain loops"
        break
      }
    }
    if {!$ended} {
      fail "chain $chain breaks after $length flops"
    }
    if {$last ne "" && [info exists scan_not_last] && [regexp $scan_not_last [$last getName]]} {
      fail "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr visited $length
    puts "Chain: $chain on $clock, $length flops"
    incr chain
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains on $clock are unbalanced: $lengths"
  }
}
if {$visited != $scan_flops} {
  fail "chains hold $visited of $scan_flops scan flops"
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index >= $chain} {
    fail "scan port [$bterm getName] has no chain"
  }
}

# ==================================================================
# Verdict
# ==================================================================

if {$failures} {
  puts "check_floorplan: $failures failures in [file tail $::env(INPUT)]"
  exit 1
}
puts "check_floorplan: [file tail $::env(INPUT)] meets the floorplan and scan targets"
