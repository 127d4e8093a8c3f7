# ------------------------------------------------------------------
# clock_balance.tcl  leaf padding of a clock tree, sourced by cts.tcl
# ------------------------------------------------------------------
#
# The tree builder spreads the top's leaves over a wide die: after its
# tree, the leaf nets' mean arrivals ran from 926 to 1,260 ps at the
# slow corner on global-route parasitics. Each register leaf net that
# arrives early gets buffers between its driver and its sinks, one a
# round, until its mean is within a tolerance of the target: a high
# percentile of the leaves' means. A hardened block's clock pin is
# padded to the target less the latency of the block's port registers
# ($block_port_latency), so that the block's ports meet the top's
# registers at the same time. Nothing is done to a leaf that is late.

# The clock net at the root of a tree net: through buffers, inverters
# and clock gates up to a net that a port drives
proc balance_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
  error "clock_balance: no root for net [$net getName]"
}

# The nearest clock gate above a net, through buffers and inverters, or
# an empty string where a port's net comes first
proc balance_gate {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      return [$inst getName]
    } else {
      return ""
    }
  }
  return ""
}

# A port left out of the port registers' search
proc balance_excluded {name} {
  foreach pattern $::clock_balance_port_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc balance_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Parasitics after each round: placement estimates after the tree, the
# global route's own where the global-route stage pads again
if {![info exists balance_parasitics]} {
  set balance_parasitics -placement
}
# Name of the pads: a second padding takes a prefix of its own
if {![info exists balance_prefix]} {
  set balance_prefix clkpad
}

# Groups: the register clock pins on one net, and each block's clock
# pin. They hold STA pin objects, which keep across insertions.
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  # A block's view has timing checks on its clock pin, so the block is
  # among the registers: it is padded to its own target below
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set key [list register [$net getName] [balance_root $net]]
  # Where the settings ask for it, the registers behind a clock gate are
  # one group, padded ahead of the gate: the gate's clock then moves with
  # its registers', and the enable's timing with them
  if {[info exists clock_balance_gates] && $clock_balance_gates} {
    set gate [balance_gate $net]
    if {$gate ne ""} {
      set key [list gate $gate [balance_root $net]]
    }
  }
  dict lappend groups $key $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [lsearch -exact $early_masters [[$inst getMaster] getName]] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    dict lappend groups [list block [$inst getName] [balance_root $net]] \
      [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}

# Target of each root clock: the chosen percentile of its register
# leaves' means, or where the settings ask for the mean, the mean
# arrival of all its registers
proc balance_targets {groups} {
  set means [dict create]
  set sums  [dict create]
  dict for {key pins} $groups {
    lassign $key kind name root
    if {$kind eq "block"} {
      continue
    }
    set mean [balance_mean $pins]
    if {$mean ne ""} {
      dict lappend means $root $mean
      dict lappend sums $root [list [expr {$mean * [llength $pins]}] [llength $pins]]
    }
  }
  set targets [dict create]
  dict for {root list} $means {
    set sorted [lsort -real $list]
    set index [expr {int(floor($::clock_balance_percentile / 100.0 * ([llength $sorted] - 1)))}]
    set target [lindex $sorted $index]
    if {[info exists ::clock_balance_target] && $::clock_balance_target eq "mean"} {
      set total 0.0
      set count 0
      foreach entry [dict get $sums $root] {
        set total [expr {$total + [lindex $entry 0]}]
        incr count [lindex $entry 1]
      }
      set target [expr {$total / $count}]
    }
    dict set targets $root $target
    puts [format "Clock: %s leaves %d, means %.1f to %.1f ps, target %.1f ps" $root \
      [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]
  }
  return $targets
}

set targets [balance_targets $groups]

# Where the settings ask for it (the partition), only the leaves of the
# registers on port paths are padded: those that the input ports reach
# and those that reach the output ports, test and clock ports aside.
# Sign-off holds each of them within 5% of the period of the mean
# arrival; run 14's output registers stood up to 62.7 ps before it.
if {[info exists clock_balance_ports] && $clock_balance_ports} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![balance_excluded $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![balance_excluded [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_insts [dict create]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                 [get_fanin -to $outputs -flat -startpoints_only]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set port_insts [[$iterm getInst] getName] 1
    }
  }
  set kept [dict create]
  dict for {key pins} $groups {
    foreach pin $pins {
      if {[dict exists $port_insts [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        dict set kept $key $pins
        break
      }
    }
  }
  puts [format "Clock: %d port registers on %d of %d leaves" [dict size $port_insts] [dict size $kept] \
    [dict size $groups]]
  set groups $kept
}
# Where the settings name a layer (the top), a pad that would stand in
# one of its full-width blockages (the framer bands) goes to the nearer
# edge of the band, just outside it: run 31's detailed router left its
# 4 markers on pads' nets in the bands, where M6 is closed to them
set pad_bands {}
if {[info exists clock_pad_band_layer]} {
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $clock_pad_band_layer \
          && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend pad_bands [list [$box yMin] [$box yMax]]
    }
  }
  set pad_height [[[ord::get_db] findMaster $clock_balance_buffer] getHeight]
}
proc pad_y {y} {
  foreach band $::pad_bands {
    lassign $band bottom top
    if {$y > $bottom - $::pad_height && $y < $top} {
      if {$y - ($bottom - $::pad_height) < $top - $y} {
        return [expr {$bottom - $::pad_height}]
      }
      return $top
    }
  }
  return $y
}

set pads 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set inserted 0
  # On the router's parasitics each round's pads are routed when it ends:
  # they cannot be read within an incremental session (EST-0005)
  if {$balance_parasitics eq "-global_routing"} {
    global_route -start_incremental
  }
  dict for {key pins} $groups {
    lassign $key kind name root
    if {![dict exists $targets $root]} {
      continue
    }
    set target [dict get $targets $root]
    if {$kind eq "block"} {
      set target [expr {$target - $block_port_latency}]
    }
    set mean [balance_mean $pins]
    if {$mean eq "" || $mean >= $target - $clock_balance_tolerance} {
      continue
    }
    # A gate's pad drives the gate's clock pin, beside the gate; a leaf's
    # drives its sinks, beside their centre
    set loads $pins
    if {$kind eq "gate"} {
      set loads [get_pins $name/CLK]
    }
    set sx 0.0
    set sy 0.0
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $loads]
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins $loads \
      -location [list [expr {$sx / $count / $dbu}] [expr {[pad_y [expr {$sy / $count}]] / $dbu}]] \
      -buffer_name ${balance_prefix}_$pads -net_name ${balance_prefix}net_$pads
    # The tool may append a number to the names given: the new net is the
    # loads' net
    set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_balance_buffer} {
      error "clock_balance: no pad buffer drives [$net getName] after insert_buffer"
    }
    $net setSigType CLOCK
    incr pads
    incr inserted
  }
  if {$inserted == 0} {
    if {$balance_parasitics eq "-global_routing"} {
      global_route -end_incremental -allow_congestion
    }
    break
  }
  detailed_placement
  if {$balance_parasitics eq "-global_routing"} {
    global_route -end_incremental -allow_congestion
  }
  estimate_parasitics $balance_parasitics
}
puts [format "Clock: %d leaf pads in %d rounds" $pads $round]
set targets [balance_targets $groups]
