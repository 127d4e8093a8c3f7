# ------------------------------------------------------------------
# cts.tcl  clock trees, early macro clocks and timing repair
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

set reports $::env(REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
set_propagated_clock [all_clocks]

# ==================================================================
# Macros off the register tree
# ==================================================================

# The tree builder would balance the SRAMs with the registers on a tree
# of their own. They are taken off and hung on the register tree later,
# at a point that clocks them ahead of the registers that drive them.
set early_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $early_masters} {
    continue
  }
  foreach pin $early_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend early_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ==================================================================
# Register tree
# ==================================================================

# An own trunk, where the settings name a script for it (the top),
# leaves the tree builder the nets that it lists
set tree_nets {}
if {[info exists clock_trunk_script]} {
  source $::env(FLOW_DIR)/$clock_trunk_script
  set tree_nets [list -clk_nets $clock_tree_nets]
}

# Large clock gates cloned beside their registers, where the settings
# give a limit
if {[info exists clock_gate_max_sinks]} {
  source $::env(FLOW_DIR)/clock_gates.tcl
}

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$tree_nets

# A gated clock with few sinks gets one leaf for sinks 100 um apart,
# which the tree's own repair leaves alone; such leaves are buffered
# to a shorter wire where the settings give one
if {[info exists clock_max_wire_length]} {
  repair_clock_nets -max_wire_length $clock_max_wire_length
}
estimate_parasitics -placement

# Arrivals exist only once timing has been updated
sta::worst_slack_cmd max

# Rising-edge arrival of every tree buffer's output, and the mean at
# the registers, at the slow corner
source $::env(FLOW_DIR)/clock_arrival.tcl
source $::env(FLOW_DIR)/clock_report.tcl
clock_report $reports/4_cts_tree.txt

# Leaf padding, where the settings name a script for it. The tree
# stage's own padding settings, where given, stand in for those that the
# global-route stage reads (the partition pads every leaf here, only the
# port registers' leaves there).
if {[info exists clock_balance_script]} {
  if {[info exists cts_balance_ports]} {
    set clock_balance_ports $cts_balance_ports
  }
  if {[info exists cts_balance_percentile]} {
    unset -nocomplain clock_balance_target
    set clock_balance_percentile $cts_balance_percentile
  }
  if {[info exists cts_balance_rounds]} {
    set clock_balance_rounds $cts_balance_rounds
  }
  source $::env(FLOW_DIR)/$clock_balance_script
}

set sum   0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [late_arrival $pin]
  if {$arrival ne ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
if {$count == 0} {
  error "no register clock pin has an arrival"
}
set register_mean [expr {$sum / $count}]
puts [format "Clock: %d register clock pins, mean arrival %.1f ps" $count $register_mean]

# ==================================================================
# Macros on the tree
# ==================================================================

# A tree buffer serves an SRAM when it descends from the SRAM's own
# clock net through buffers alone, so gating is kept
proc tree_source {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set arrival [late_arrival [get_pins [$inst getName]/Y]]
  if {$arrival eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set source [tree_source $inst]
  lappend taps [list [$output getNet] $arrival $x $y $source]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from a
# tree net that arrives one buffer delay before the target. Hung on the
# tree directly, eight SRAMs and their wires slowed one branch of
# registers by 190 ps.
set target [expr {$register_mean - $macro_clock_lead - $macro_buffer_delay}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set loads [dict create]
set index 0
set handle [open $reports/4_cts_macro_clocks.txt w]
puts $handle [format "%-40s %-36s %9s %9s" macro "tree net" "ps" "um"]
foreach entry $early_pins {
  lassign $entry iterm original
  set pin [$iterm getBBox]
  set mx [$pin xMin]
  set my [$pin yMin]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival x y source
    if {[$source getName] ne [$original getName]} {
      continue
    }
    if {[dict exists $loads [$net getName]] && [dict get $loads [$net getName]] >= $macro_per_tap} {
      continue
    }
    set distance [expr {(abs($x - $mx) + abs($y - $my)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $macro_clock_wire_cost * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  if {$best eq ""} {
    $iterm connect $original
    puts $handle [format "%-40s %-36s" [[$iterm getInst] getName] "root net, no tree buffer"]
    continue
  }
  lassign $best cost net arrival distance
  dict incr loads [$net getName]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set leaf [odb::dbNet_create $block clknet_macro_$index]
  $leaf setSigType CLOCK
  $buffer setLocation [expr {$mx - [$buffer_master getWidth]}] $my
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  incr index
  puts $handle [format "%-40s %-36s %9.1f %9.1f" [[$iterm getInst] getName] [$net getName] $arrival $distance]
}
close $handle
detailed_placement
estimate_parasitics -placement

# Scan chains stitched again leaf by leaf, where the settings name a
# script for it (the partition; the top's chains cross the partitions)
if {[info exists scan_order_script]} {
  source $::env(FLOW_DIR)/$scan_order_script
}

# ==================================================================
# Timing repair
# ==================================================================

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [llength [$block getInsts]]
# Repair of every endpoint took over 20 minutes at 3,000 endpoints and
# was stopped. Repair of the worst path alone took WNS from -209 to -78 ps
# and TNS from -103 to -19 ns in 7 minutes after the tree.
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer" -repair_tns 0 \
  -skip_last_gasp -skip_gate_cloning
set after_setup [llength [$block getInsts]]

# Scan inputs first, in one pass: a buffer for each step of hold delay
# that an SI pin misses by, with no timing update between insertions.
# The tool's repair, one endpoint at a time, had not ended after 78
# minutes on 5,412 endpoints, most of them scan inputs.
if {$scan_hold_pass} {
  source $::env(FLOW_DIR)/hold_pass.tcl
  lassign [hold_pass [get_pins -hierarchical */SI] $hold_margin $scan_hold_buffer $scan_hold_step scan_hold] \
    misses buffers
  detailed_placement
  estimate_parasitics -placement
  puts [format "Clock: %d scan hold buffers on %d scan inputs" $buffers $misses]
}

if {$clock_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent $hold_buffer_percent
}
set after_hold [llength [$block getInsts]]
puts [format "Clock: %d cells added by setup repair, %d hold buffers" \
  [expr {$after_setup - $before}] [expr {$after_hold - $after_setup}]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

clock_report $reports/4_cts_clock.txt
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 -corner slow > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/4_cts_hold.rpt

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "Clock: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $::env(OUTPUT)
