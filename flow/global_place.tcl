# ------------------------------------------------------------------
# global_place.tcl  timing-driven global placement and scan chains
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Synthesis buffers are removed, so that the placer's own repair
# buffers the nets by their placed length
remove_buffers

# The syndrome bank's central band overflowed M3 and M5 at the first
# global route, so the placer spreads cells where its own route
# estimate, with the router's layer adjustments, finds congestion
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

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

# Manhattan distance from a port's pin to a cell, in database units
proc port_distance {bterm inst} {
  set box [$bterm getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Flops of each clock, in columns of scan_column um, up the first
# column and down the next, so that each cut of the order is compact
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_of $inst] $inst
  }
}

set chain $scan_first_chain
foreach {clock count} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($scan_column * $dbu))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x [$inst getName] $inst]
  }
  # Stable sorts, the last one by column, so that each column is walked
  # from one end to the other and x only breaks ties
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
                  [lsort -index 3 $keyed]]]] {
    lappend ordered [lindex $entry 4]
  }

  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # Each chain begins at its end nearer its scan_in pin. In run 14 the
    # partition's chain 0 began 343 um from its pin, and at the top the
    # input port's budget, half the period, then left that pin 70 ps
    # short (run 21, global route), while chains 1 to 3 had 91 ps and
    # more. Chains 0 to 3 run on from partition to partition, with over
    # 200 ps to spare at each scan output.
    set source [$block findBTerm "scan_in\[$chain\]"]
    if {[port_distance $source [lindex $members end]] < [port_distance $source [lindex $members 0]]} {
      set members [lreverse $members]
    }

    # A chain must not end on a synchronizer's first stage, whose value
    # is not defined at capture
    if {[info exists scan_not_last] && [regexp $scan_not_last [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set net    [$source getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $source connect $net
    }
    foreach inst $members {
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

    puts "Scan: chain $chain on $clock, [llength $members] flops"
    incr chain
  }
}

# ==================================================================
# Legalization
# ==================================================================

# Legal cells and connected supplies let the checks run on this stage
detailed_placement
global_connect

write_db $::env(OUTPUT)
