# ------------------------------------------------------------------
# global_place.tcl  top placement and chains from pin to pin
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

remove_buffers

# ==================================================================
# Zones
# ==================================================================

# Fences hold the top's units to their zones around the row of
# partitions. The scan stage rebuilt every flop, so the fences are set
# here, on the instances that placement sees.
set core [$block getCoreArea]
set west [expr {[$core xMin] + round($west_width * $dbu)}]
set east [expr {[$core xMax] - round($east_width * $dbu)}]
set zones [dict create \
  west  [list [$core xMin] [$core yMin] $west [$core yMax]] \
  east  [list $east [$core yMin] [$core xMax] [$core yMax]] \
  south [list $west [$core yMin] $east [expr {[$core yMin] + round($south_height * $dbu)}]] \
  middle [list [expr {([$core xMin] + [$core xMax]) / 2 + round(($middle_offset - $middle_width / 2) * $dbu)}] [$core yMin] \
               [expr {([$core xMin] + [$core xMax]) / 2 + round(($middle_offset + $middle_width / 2) * $dbu)}] \
               [expr {[$core yMin] + round($south_height * $dbu)}]]]

set groups {}
dict for {zone box} $zones {
  set region [odb::dbRegion_create $block $zone]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  dict set groups $zone [odb::dbGroup_create $region $zone]
}
set fenced {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  set zone ""
  if {[dict exists $unit_zones $unit]} {
    set zone [dict get $unit_zones $unit]
  }
  foreach {pattern pattern_zone} $pattern_zones {
    if {[string match $pattern [$inst getName]]} {
      set zone $pattern_zone
    }
  }
  if {$zone ne ""} {
    [dict get $groups $zone] addInst $inst
    dict incr fenced $zone
  }
}
puts "Placement: fenced cells by zone, $fenced"

global_placement -timing_driven -density $place_density

# The placer's repair buffers join no fence, and the detailed placer
# keeps every cell outside a fence out of it, so the fences are lifted
# once the units stand in their zones
dict for {zone group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# ==================================================================
# Chains
# ==================================================================

# The clock port that a flop's clock pin traces back to, through clock
# gates and buffers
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

proc pin_x {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_of $inst] $inst
  }
}

# Each clock's flops form one chain, in an even number of columns about
# scan_column wide. The columns run from the scan-in pin's side to the
# scan-out pin's side, up the first and down the next, so that the
# chain starts and ends at the south edge next to its pins.
set chain $scan_first_chain
foreach {clock count} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  if {$count != 1} {
    error "the top stitches one chain on each clock, not $count on $clock"
  }
  set members [dict get $flops $clock]
  set entry   [pin_x "scan_in\[$chain\]"]
  set exit    [pin_x "scan_out\[$chain\]"]
  set west    [expr {min($entry, $exit)}]
  set east    [expr {max($entry, $exit)}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set west [expr {min($west, $x)}]
    set east [expr {max($east, $x)}]
  }
  set columns [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $scan_column * $dbu))))}]
  set width   [expr {double($east - $west + 1) / $columns}]

  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $west) / $width)}]
    if {$entry > $exit} {
      set column [expr {$columns - 1 - $column}]
    }
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x [$inst getName] $inst]
  }
  # Stable sorts, the last one by column, so that each column is walked
  # by height
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
                 [lsort -index 3 $keyed]]]] {
    lappend ordered [lindex $item 4]
  }

  # A chain must not end on a synchronizer's first stage, whose value
  # is not defined at capture
  if {[regexp $scan_not_last [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }

  set source [$block findBTerm "scan_in\[$chain\]"]
  set net    [$source getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $source connect $net
  }
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
  }

  set sink [$block findBTerm "scan_out\[$chain\]"]
  set tie  [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }

  lassign [[lindex $ordered end] getLocation] x y
  puts [format "Scan: chain %d on %s, %d flops in %d columns, last flop %.1f um from its pin" \
    $chain $clock [llength $ordered] $columns [expr {hypot($x - $exit, $y) / $dbu}]]
  incr chain
}

# ==================================================================
# Legalization
# ==================================================================

detailed_placement
global_connect

write_db $::env(OUTPUT)
