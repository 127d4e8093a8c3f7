# ------------------------------------------------------------------
# scan_reorder.tcl  scan chains ordered by clock leaf
# ------------------------------------------------------------------

# Chains are stitched by location after global placement, so that on
# run 27's tree neighbours in a chain sat on leaves up to 73 ps apart
# and the scan inputs took 8,519 hold buffers. Once the tree is built,
# each chain is stitched again leaf by leaf. It keeps its flops, its
# ports and its length.

# ==================================================================
# Chains as stitched
# ==================================================================

# Scan inputs and scan outputs reached from a net, through the buffers
# and inverters that placement repair puts on chain nets, and the
# buffers passed on the way
proc scan_reached {net} {
  set found {}
  set passed {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend passed $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $passed]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
set scan_buffers {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set source [$block findBTerm "scan_in\[$chain\]"]
  set net [$source getNet]
  set members {}
  while {1} {
    lassign [scan_reached $net] found passed
    if {[llength $found] != 1} {
      error "scan_reorder: chain $chain reaches [llength $found] stages from net [$net getName]"
    }
    lassign [lindex $found 0] kind object
    if {[llength $members]} {
      foreach inst $passed {
        dict set scan_buffers [$inst getName] 1
      }
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "scan_reorder: chain $chain ends at [$object getName]"
      }
      break
    }
    if {![llength $members]} {
      set head [[$object findITerm SI] getNet]
    }
    lappend members $object
    set net [[$object findITerm QN] getNet]
  }

  # The scan output is moved to the new last flop at the port buffer's
  # input where the buffer serves the port alone, else at the port
  set sink $object
  set tail [list port $sink]
  set driver [[$sink getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
      && [llength [[$sink getNet] getITerms]] == 1} {
    set tail [list pin [[$driver getInst] findITerm A]]
  }
  dict set chains $chain [list $members $head $tail]
}

# ==================================================================
# Leaves
# ==================================================================

# A leaf is the net on the clock pins. Its arrival is the mean early
# arrival at its scan flops' clock pins, the fast corner's for hold.
set clock_arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    dict set clock_arrival [[$iterm getInst] getName] [get_property $pin arrival_min_rise]
  }
}
set leaf_sum   {}
set leaf_count {}
dict for {chain entry} $chains {
  foreach inst [lindex $entry 0] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set arrival ""
    if {[dict exists $clock_arrival [$inst getName]]} {
      set arrival [dict get $clock_arrival [$inst getName]]
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "scan_reorder: no clock arrival at [$inst getName]"
    }
    dict incr leaf_count $leaf
    if {![dict exists $leaf_sum $leaf]} {
      dict set leaf_sum $leaf 0.0
    }
    dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + $arrival}]
  }
}
set leaf_arrival {}
dict for {leaf sum} $leaf_sum {
  dict set leaf_arrival $leaf [expr {$sum / [dict get $leaf_count $leaf]}]
}

# Clock nets above a leaf, from the root down, each with the early
# arrival at its driver's output
proc scan_tree_path {net} {
  global scan_tree_paths
  set name [$net getName]
  if {[dict exists $scan_tree_paths $name]} {
    return [dict get $scan_tree_paths $name]
  }
  set driver [$net getFirstOutput]
  set path {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set arrival [get_property [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"] arrival_min_rise]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set path [scan_tree_path [$input getNet]]
    }
    lappend path [list $name $arrival]
  }
  dict set scan_tree_paths $name $path
  return $path
}
set scan_tree_paths {}

# Early arrival at the last clock net that two leaves share
proc scan_common_arrival {first second} {
  set arrival 0.0
  foreach upper $first lower $second {
    if {[lindex $upper 0] ne [lindex $lower 0]} {
      break
    }
    set arrival [lindex $upper 1]
  }
  return $arrival
}

# Hold that a hop between two leaves is expected to miss by, in ps. The
# hop loses the capture leaf's lead over the launch leaf and, through
# the SDC's early and late derates (0.95, 1.05), a tenth of the capture
# leaf's arrival below the last clock net that both share. On run 27's
# tree, nine in ten hops within a leaf met hold with 5 ps over the
# margin, and that much is given to each hop.
set scan_order_derate 0.1
set scan_order_free   5.0
set leaf_path {}
dict for {leaf arrival} $leaf_arrival {
  dict set leaf_path $leaf [scan_tree_path [$block findNet $leaf]]
}

proc scan_hop_loss {launch capture} {
  global leaf_arrival leaf_path scan_order_derate scan_order_free
  if {$launch eq $capture} {
    return 0.0
  }
  set early  [dict get $leaf_arrival $launch]
  set late   [dict get $leaf_arrival $capture]
  set common [scan_common_arrival [dict get $leaf_path $launch] [dict get $leaf_path $capture]]
  set loss   [expr {$late - $early + $scan_order_derate * ($late - $common) - $scan_order_free}]
  return [expr {max($loss, 0.0)}]
}

# ==================================================================
# Order
# ==================================================================

# Flop of a group nearest a point, with its distance
proc scan_nearest {flops x y} {
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign $flop inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A leaf's flops from the one nearest a point, each next flop the
# nearest one left
proc scan_walk_leaf {flops x y} {
  set order {}
  while {[llength $flops]} {
    set flop [lindex [scan_nearest $flops $x $y] 0]
    lappend order [lindex $flop 0]
    lassign $flop inst x y
    set flops [lsearch -all -inline -not -exact $flops $flop]
  }
  return [list $order $x $y]
}

set not_last ""
if {[info exists scan_not_last]} {
  set not_last $scan_not_last
}

set orders {}
dict for {chain entry} $chains {
  lassign $entry members head tail
  set groups {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }

  # The chain begins with the leaf nearest its scan_in buffer and ends
  # with the one nearest its scan_out buffer, to keep the wires at the
  # port budgets short
  set driver [$head getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [pin_center $driver] x y
  } else {
    lassign [bterm_center [lindex [$head getBTerms] 0]] x y
  }
  lassign $tail kind object
  if {$kind eq "port"} {
    lassign [bterm_center $object] end_x end_y
  } else {
    lassign [pin_center $object] end_x end_y
  }
  set first ""
  set last  ""
  dict for {leaf flops} $groups {
    set distance [lindex [scan_nearest $flops $x $y] 1]
    if {$first eq "" || $distance < [lindex $first 1]} {
      set first [list $leaf $distance]
    }
  }
  set first [lindex $first 0]
  dict for {leaf flops} $groups {
    if {$leaf eq $first} {
      continue
    }
    set distance [lindex [scan_nearest $flops $end_x $end_y] 1]
    if {$last eq "" || $distance < [lindex $last 1]} {
      set last [list $leaf $distance]
    }
  }
  set last [lindex $last 0]

  # Each next leaf costs its expected hold miss and 0.1 ps for each um
  # from the last flop. On run 27's tree, hold alone (no wire cost) left
  # 159 scan hold buffers but 46.1 mm of hops, 0.3 ps/um 421 buffers and
  # 32.5 mm, this value 310 buffers and 35.7 mm (29.5 mm as placed).
  set scan_order_wire 0.1
  set order {}
  set leaves [list $first]
  lassign [scan_walk_leaf [dict get $groups $first] $x $y] walked x y
  lappend order {*}$walked
  set left [dict remove $groups $first $last]
  set leaf $first
  while {[dict size $left]} {
    set best ""
    dict for {next flops} $left {
      set distance [lindex [scan_nearest $flops $x $y] 1]
      set cost [expr {[scan_hop_loss $leaf $next] + $scan_order_wire * $distance / $dbu}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $next $cost]
      }
    }
    set leaf [lindex $best 0]
    lappend leaves $leaf
    lassign [scan_walk_leaf [dict get $left $leaf] $x $y] walked x y
    lappend order {*}$walked
    set left [dict remove $left $leaf]
  }
  if {$last ne ""} {
    lappend leaves $last
    lappend order {*}[lindex [scan_walk_leaf [dict get $groups $last] $x $y] 0]
  }

  # A chain must not end on a synchronizer's first stage, whose value is
  # not defined at capture
  if {$not_last ne "" && [regexp $not_last [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  if {[llength $order] != [llength $members]} {
    error "scan_reorder: chain $chain orders [llength $order] of [llength $members] flops"
  }
  dict set orders $chain $order
  puts [format "Scan: chain %d, %d flops on %d leaves" $chain [llength $order] [llength $leaves]]
}

# ==================================================================
# Stitching
# ==================================================================

set old_nets {}
dict for {chain entry} $chains {
  lassign $entry members head tail
  lassign $tail kind tail
  foreach inst $members {
    set iterm [$inst findITerm SI]
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  dict set old_nets [[$tail getNet] getName] 1
  $tail disconnect

  set net $head
  foreach inst [dict get $orders $chain] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail connect $net
}

# Buffers that served only the old links are removed, from the link
# back towards its flop
set removed 0
set queue [dict keys $old_nets]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
    continue
  }
  set inst [$driver getInst]
  if {![dict exists $scan_buffers [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    lappend queue [$input getName]
  }
  incr removed
}
puts "Scan: chains stitched by clock leaf, $removed buffers of the old links removed"
