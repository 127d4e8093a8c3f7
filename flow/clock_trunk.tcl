# ------------------------------------------------------------------
# clock_trunk.tcl  the top's clock trunk along the south edge
# ------------------------------------------------------------------
#
# Sourced by cts.tcl before the tree builder. The M6 bands over the row
# of partitions are kept for the framer buses, so no horizontal wire of
# the top crosses a partition: the tree builder's H-tree still drew its
# segments across them, and at the first global route they ran round
# the partitions at 2.5 times their length (71 fF against 28 fF, about
# 200 ps a segment). Here the clock runs from its port to the middle of
# the south edge, then along that edge:
#
#   port - root - centre -+- block branch: two buffers, one a side, and
#                         |  one buffer at each partition's clock pin
#                         +- register branch: a delay chain, two buffers,
#                            one a side, and one tap buffer at the west
#                            zone, the east zone, each channel and under
#                            each partition
#
# Each register, clock gate and scan flop of the clock goes to the tap
# nearest in x, and the tree builder builds a tree on each tap net
# alone ($clock_tree_nets). The delay chain stands for the partitions'
# latency to their port registers; the leaf padding after the tree
# (clock_balance.tcl) trims what is left.

set trunk_clock  [$block findBTerm $clock_trunk_port]
if {$trunk_clock eq "NULL" || [$trunk_clock getNet] eq "NULL"} {
  error "clock_trunk: no port $clock_trunk_port with a net"
}
set root_net [$trunk_clock getNet]
set trunk_buffer [[ord::get_db] findMaster $clock_trunk_buffer]
set core [$block getCoreArea]
set trunk_y [expr {[$core yMin] + round($clock_trunk_y * $dbu)}]

# Sinks on the port's net, by kind
set block_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend block_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $block_pins] == 0 || [llength $register_pins] == 0} {
  error "clock_trunk: $clock_trunk_port drives [llength $block_pins] block pins and\
    [llength $register_pins] other pins"
}

# Tap positions: the west and east zones, the channels and the middle of
# each partition, from the partitions' outlines
set outlines {}
foreach iterm $block_pins {
  set box [[$iterm getInst] getBBox]
  lappend outlines [list [$box xMin] [$box xMax]]
}
set outlines [lsort -integer -index 0 $outlines]
set taps [list [expr {([$core xMin] + [lindex $outlines 0 0]) / 2}]]
for {set index 0} {$index < [llength $outlines]} {incr index} {
  lassign [lindex $outlines $index] left right
  lappend taps [expr {($left + $right) / 2}]
  if {$index + 1 < [llength $outlines]} {
    lappend taps [expr {($right + [lindex $outlines [expr {$index + 1}] 0]) / 2}]
  }
}
lappend taps [expr {([lindex $outlines end 1] + [$core xMax]) / 2}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set west_x [expr {([$core xMin] + $centre) / 2}]
set east_x [expr {($centre + [$core xMax]) / 2}]

set trunk_count 0
proc trunk_buffer {x y input} {
  global block trunk_buffer trunk_count
  set inst [odb::dbInst_create $block $trunk_buffer clktrunk_$trunk_count]
  set net [odb::dbNet_create $block clktrunknet_$trunk_count]
  $net setSigType CLOCK
  $inst setLocation [expr {$x - [$trunk_buffer getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  incr trunk_count
  return $net
}

# Port to the centre: the root at the port, repeaters every
# $clock_trunk_step um along the south edge
set box [$trunk_clock getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set net [trunk_buffer $x $trunk_y $root_net]
set step [expr {round($clock_trunk_step * $dbu)}]
while {$x + $step < $centre} {
  incr x $step
  set net [trunk_buffer $x $trunk_y $net]
}
set centre_net [trunk_buffer $centre $trunk_y $net]

# Block branch
set block_west [trunk_buffer $west_x $trunk_y $centre_net]
set block_east [trunk_buffer $east_x $trunk_y $centre_net]
foreach iterm $block_pins {
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set source [expr {$px < $centre ? $block_west : $block_east}]
  $iterm disconnect
  set net [trunk_buffer $px $trunk_y $source]
  $iterm connect $net
}

# Register branch
set net $centre_net
for {set index 0} {$index < $clock_trunk_delay} {incr index} {
  set net [trunk_buffer $centre $trunk_y $net]
}
set register_west [trunk_buffer $west_x $trunk_y $net]
set register_east [trunk_buffer $east_x $trunk_y $net]
set tap_nets {}
foreach tap $taps {
  lappend tap_nets [trunk_buffer $tap $trunk_y [expr {$tap < $centre ? $register_west : $register_east}]]
}
foreach iterm $register_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best 0
  for {set index 1} {$index < [llength $taps]} {incr index} {
    if {abs([lindex $taps $index] - $x) < abs([lindex $taps $best] - $x)} {
      set best $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $best]
}

# Legal, then held where they are: left PLACED, the tree builder moved
# the tap buffers to their sinks' centre, up to 176 um into the zones
# and channels, and the trunk's nets then crossed the partitions
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Nets for the tree builder: the taps, the nets behind each clock gate
# of this clock, and every other clock's port net
set clock_tree_nets {}
foreach net $tap_nets {
  lappend clock_tree_nets [$net getName]
}
set gated 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend clock_tree_nets [$output getName]
      incr gated
    }
  }
}
foreach port $clock_trunk_other_ports {
  lappend clock_tree_nets [[[$block findBTerm $port] getNet] getName]
}
puts [format "Clock: trunk of %d buffers, %d taps, %d block pins, %d register pins, %d gated nets" \
  $trunk_count [llength $taps] [llength $block_pins] [llength $register_pins] $gated]
