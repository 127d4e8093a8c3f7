# ------------------------------------------------------------------
# global_route.tcl  global routing and repair on its parasitics
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

set reports $::env(REPORTS)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
foreach {layer adjustment} $global_route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ==================================================================
# Global routing
# ==================================================================

# Where the settings ask for it, no net keeps a non-default rule
if {[info exists route_clock_ndr_off] && $route_clock_ndr_off} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Route: non-default rule taken off $cleared nets"
}

# Pin access is left to the detailed router. Run here too, it took ten
# minutes of the stage.
# Resistance-aware layer assignment, for long nets. Without it the
# top's configuration response, 660 um across the die, lost 1.2 ns in
# its wires at the first global route.
global_route -congestion_iterations $global_route_iterations -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt -resistance_aware -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $reports/5_1_before_repair.rpt
puts [format "Route: before repair, setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ==================================================================
# Repair
# ==================================================================

# The router follows the repairs, and reroutes the nets they touch.
# Where the settings ask for it, the repairs run on placement parasitics
# instead and the design is routed again after legalization; a second
# full route in one session leaves routes that miss moved pins
# (EST-0026).
set incremental [expr {![info exists global_route_incremental] || $global_route_incremental}]

# Where the settings ask for it, the first slew repair leaves alone the
# nets that span a hardened block from one side to the other. Their
# Steiner trees run over the block, a buffer of theirs lands there
# before any legalization, and the repair's reroute then stopped in a
# gcell that the block closes on every layer (GRT-0183, run 49 on
# staged_tag[0], from the middle of the south edge to the output stage
# across partition 3). The later repairs take them again: left out of
# all of them, the top read setup -44.0 ps at global route, and +19.2 ps
# with only the first repair skipping them.
set spanning {}
if {[info exists route_spanning_dont_touch] && $route_spanning_dont_touch} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    foreach area $blocks {
      lassign $area bx1 by1 bx2 by2
      if {$x1 < $bx1 && $x2 > $bx2 && $y2 > $by1 && $y1 < $by2} {
        lappend spanning [get_nets [$net getName]]
        break
      }
    }
  }
  if {[llength $spanning]} {
    set_dont_touch $spanning
  }
  puts "Route: [llength $spanning] nets spanning a block left out of the repairs"
}

if {$incremental} {
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}
# Slew is repaired with a margin where the settings give one, and again
# after hold repair: with none, 392 pins of the top's output queue kept
# up to 0.44 ns against 0.32 ns after global route (run 16), and 22
# with a margin of 20% (run 17)
set slew_margin [expr {[info exists repair_slew_margin] ? [list -slew_margin $repair_slew_margin] : {}}]
repair_design {*}$slew_margin
if {[llength $spanning]} {
  unset_dont_touch $spanning
  set spanning {}
}

# Where the settings name a script for it (the top), the leaves are
# padded again on the routed clock nets before timing repair. The tree
# was balanced on placement estimates: once routed, the top's trunk ran
# up to 159 ps faster and a counter's leaf, the latest at placement,
# became the earliest (run 16), so that hold repair on placement
# estimates padded the counters' adders for a skew that routing
# reverses. The router's parasitics cannot be read within an
# incremental session (EST-0005), so the session is closed for the
# padding, and each of its rounds is routed on its own.
if {[info exists route_balance_script]} {
  if {!$incremental} {
    error "global_route.tcl: route_balance_script needs global_route_incremental 1"
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_slew.rpt
  estimate_parasitics -global_routing
  source $::env(FLOW_DIR)/clock_arrival.tcl
  set balance_parasitics -global_routing
  set balance_prefix     clkroutepad
  source $::env(FLOW_DIR)/$route_balance_script
  global_route -start_incremental
  puts [format "Route: after padding on routed clocks, setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Worst path only, as after the tree
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer" -repair_tns 0 \
  -skip_last_gasp -skip_gate_cloning
if {$route_hold_repair} {
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent $hold_buffer_percent
  puts [format "Route: %d hold buffers at global route" [expr {[llength [$block getInsts]] - $before}]]
}
# Hold at global route in one pass, where the settings ask for it: the
# tool's repair under incremental routing had not finished its first
# round on the partition's 484 endpoints after 30 minutes (run 19). The
# pass reads the slack on the router's parasitics, with the session
# closed (EST-0005), and inserts within a new one, so that the router
# follows the new nets.
if {[info exists route_hold_pass] && $route_hold_pass} {
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_setup.rpt
  estimate_parasitics -global_routing
  # Paths from input ports, and paths that start or end at a hardened
  # block's or a macro's pin, take margins of their own where the
  # settings give them (top, see its settings)
  set port_margin  [expr {[info exists port_hold_margin] ? max($hold_margin, $port_hold_margin) : $hold_margin}]
  set block_margin [expr {[info exists block_hold_margin] ? max($hold_margin, $block_hold_margin) : $hold_margin}]
  proc block_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
  }
  # A path from a partition's output takes that output's gap between its
  # latest and earliest arrival on top, since the view times hold on the
  # latest (flow/views.tcl)
  set gaps [dict create]
  if {[info exists ::env(BLOCK_GAPS)] && [info exists block_output_hold_margin]} {
    foreach file $::env(BLOCK_GAPS) {
      set handle [open $file]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+) (-?[0-9.]+)$} $line -> port gap]} {
          dict set gaps $port $gap
        } elseif {$line ne "" && ![string match "#*" $line]} {
          error "global_route: unread line in $file: $line"
        }
      }
      close $handle
    }
    if {[dict size $gaps] == 0} {
      error "global_route: no output gap in $::env(BLOCK_GAPS)"
    }
  }
  set reach [expr {max($port_margin, $block_margin)}]
  if {[dict size $gaps]} {
    set reach [expr {max($reach, $block_output_hold_margin + [tcl::mathfunc::max {*}[dict values $gaps]])}]
  }
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $reach]
  set output_margins [dict create]
  foreach end $ends {
    set start [get_property $end startpoint]
    if {[dict size $gaps] && [block_pin $start] && ![get_property [get_property $end endpoint] is_port]} {
      set port [lindex [split [get_full_name $start] /] end]
      if {[dict exists $gaps $port]} {
        set margin [expr {max($block_margin, $block_output_hold_margin + [dict get $gaps $port])}]
        set margin [expr {$scan_hold_step * ceil($margin / $scan_hold_step)}]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {![dict exists $output_margins $endpoint] || [dict get $output_margins $endpoint] < $margin} {
          dict set output_margins $endpoint $margin
        }
      }
    }
  }
  set pins {}
  set port_pins {}
  set block_pins {}
  set output_pins [dict create]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set start    [get_property $end startpoint]
    set slack    [get_property $end slack]
    if {[info exists port_hold_margin] && [get_property $start is_port]} {
      if {$slack < $port_margin} {
        lappend port_pins $endpoint
      }
    } elseif {[dict exists $output_margins [get_full_name $endpoint]]} {
      set margin [dict get $output_margins [get_full_name $endpoint]]
      if {$slack < $margin} {
        dict lappend output_pins $margin $endpoint
      }
    } elseif {[info exists block_hold_margin] && ([block_pin $start] || [block_pin $endpoint])} {
      if {$slack < $block_margin} {
        lappend block_pins $endpoint
      }
    } elseif {$slack < $hold_margin} {
      lappend pins $endpoint
    }
  }
  source $::env(FLOW_DIR)/hold_pass.tcl
  global_route -start_incremental
  lassign [hold_pass $pins $hold_margin $scan_hold_buffer $scan_hold_step route_hold] misses buffers
  puts [format "Route: %d hold buffers on %d endpoints in one pass" $buffers $misses]
  if {[llength $port_pins]} {
    lassign [hold_pass $port_pins $port_margin $scan_hold_buffer $scan_hold_step route_port_hold] misses buffers
    puts [format "Route: %d hold buffers on %d endpoints of input-port paths in one pass (margin %.1f ps)" \
      $buffers $misses $port_margin]
  }
  if {[llength $block_pins]} {
    lassign [hold_pass $block_pins $block_margin $scan_hold_buffer $scan_hold_step route_block_hold] misses buffers
    puts [format "Route: %d hold buffers on %d endpoints of block and macro paths in one pass (margin %.1f ps)" \
      $buffers $misses $block_margin]
  }
  dict for {margin output_ends} $output_pins {
    lassign [hold_pass $output_ends $margin $scan_hold_buffer $scan_hold_step \
               route_output_hold_[expr {int($margin)}]] misses buffers
    puts [format "Route: %d hold buffers on %d endpoints of partition-output paths in one pass (margin %.1f ps)" \
      $buffers $misses $margin]
  }
}
if {[info exists repair_slew_margin]} {
  repair_design {*}$slew_margin
}

detailed_placement
if {$incremental} {
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_repaired.rpt
} else {
  global_route -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $reports/5_1_congestion_repaired.rpt -resistance_aware
}

# Where the settings give a buffer for it (the top), each net still over
# the slew limit on the router's parasitics gets one more buffer, at its
# sinks where they stand far from the driver (slew_sinks.tcl), and the
# router follows
if {[info exists route_slew_sink_buffer]} {
  if {!$incremental} {
    error "global_route.tcl: route_slew_sink_buffer needs global_route_incremental 1"
  }
  source $::env(FLOW_DIR)/slew_sinks.tcl
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {[slew_sink_pass $route_slew_sink_buffer $route_slew_sink_reach route_slew] > 0} {
    detailed_placement
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_sinks.rpt
}

# Where the settings name a script for it (the top), no guide changes
# layer through M6 inside a framer band
if {[info exists route_band_script]} {
  source $::env(FLOW_DIR)/$route_band_script
}

check_placement -verbose
estimate_parasitics -global_routing

# ==================================================================
# Reports
# ==================================================================

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 -corner slow > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.rpt
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $::env(OUTPUT)
