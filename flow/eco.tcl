# ------------------------------------------------------------------
# eco.tcl  timing repair on the routed database, as an ECO
# ------------------------------------------------------------------
# A round extracts the routed database, repairs setup and hold on those
# parasitics, legalizes, removes the wiring of each net whose cells were
# added, resized or moved, routes those nets globally and then in
# detail, and fills again. With eco_rounds 0 the stage passes the
# database on unchanged.

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/route_util.tcl
source $::env(FLOW_DIR)/hold_pass.tcl
source $::env(FLOW_DIR)/skew_pass.tcl
source $::env(FLOW_DIR)/slew_pass.tcl

set reports $::env(REPORTS)
set stem    [file rootname $::env(OUTPUT)]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
foreach {layer adjustment} $global_route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Signal nets named in a detailed router's report ('net:NAME' among a
# marker's sources); a missing report stops the stage
proc marker_nets {report} {
  if {![file exists $report]} {
    error "no detailed-routing report $report"
  }
  set names [dict create]
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    # The report gives each name as the database holds it, with the
    # brackets of bus bits escaped
    foreach token [regexp -all -inline {net:\S+} $line] {
      dict set names [string range $token 4 end] 1
    }
  }
  close $handle
  return [dict keys $names]
}

# Cell name, master and place of every instance
proc instance_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# A cell's name without its threshold-voltage suffix: the kit's L, R and
# SL twins of a cell share one layout, pins included, so a swap between
# them leaves the wiring valid
proc vt_stem {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}

# Signal nets of the instances that are new or whose master or place
# changed since BEFORE; a swap to a threshold-voltage twin in place
# touches no net
proc touched_nets {block before} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient
      if {[lrange $now 1 2] eq [list $location $orient] && [vt_stem [lindex $now 0]] eq [vt_stem $master]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The detailed placer moves only the cells that a round added: every
# cell that stood before is LOCKED around it and gets its status back
# after
proc placer_lock {names} {
  set block  [ord::get_db_block]
  set status [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    dict set status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $status
}

proc placer_unlock {status} {
  set block [ord::get_db_block]
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
}

proc round_placement {before} {
  if {[info exists ::eco_lock_placement] && $::eco_lock_placement} {
    set status [placer_lock [dict keys $before]]
    detailed_placement
    placer_unlock $status
  } else {
    detailed_placement
  }
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_routed $stem.round$round.spef
  timing_line "ECO: round $round, before"
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    break
  }

  remove_fillers
  set before [instance_places $block]
  set count  [llength [$block getInsts]]
  # The detailed placer must have run in the session before a buffer is
  # inserted (SIGFPE in insert_buffer otherwise, seen at global route)
  round_placement $before
  global_route -start_incremental
  # Where the settings ask for it, the register leaves that capture setup
  # misses get clock pads first (skew_pass.tcl), from the extracted slack
  if {[info exists eco_skew_pass] && $eco_skew_pass} {
    lassign [skew_pass $eco_setup_margin $eco_skew_buffer $eco_skew_step $eco_hold_margin \
                  $eco_skew_fast_step $eco_skew_limit eco${round}_skew] \
      leaves pads
    puts [format "ECO: round %d, %d clock pads on %d register leaves and clock gates" $round $pads $leaves]
    timing_line "ECO: round $round, after the clock pads"
  }
  # Where the settings give a share of the failing endpoints, setup
  # repair stops there (0: the worst path alone); a partition with
  # thousands of failing endpoints would take hours on all of them
  # Where the settings turn it off, there is no setup repair: on run 27's
  # partition, after the clock pads, the tool's first pass over 1,280
  # endpoints had changed nothing in 20 minutes
  set tns [expr {[info exists eco_repair_tns] ? [list -repair_tns $eco_repair_tns] : {}}]
  # Where the settings name the moves, the repair makes those alone
  # (vt_swap: threshold-voltage twins, which keep the wiring)
  set moves [expr {[info exists eco_setup_moves] ? [list -sequence $eco_setup_moves] : {}}]
  if {[sta::worst_slack_cmd max] < 0 && (![info exists eco_setup_repair] || $eco_setup_repair)} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap {*}$tns {*}$moves
    timing_line "ECO: round $round, after the setup repair"
  }
  if {[info exists eco_hold_pass] && $eco_hold_pass} {
    # Hold is read after the clock pads and the setup repair, which both
    # move it
    set hold_pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $eco_hold_margin] {
      lappend hold_pins [get_property $end endpoint]
    }
    # The round's own hold buffer and step where the settings give them
    set hold_buffer [expr {[info exists eco_hold_buffer] ? $eco_hold_buffer : $scan_hold_buffer}]
    set hold_step   [expr {[info exists eco_hold_step] ? $eco_hold_step : $scan_hold_step}]
    lassign [hold_pass $hold_pins $eco_hold_margin $hold_buffer $hold_step eco${round}_hold] \
      misses buffers
    puts [format "ECO: round %d, %d hold buffers on %d endpoints in one pass" $round $buffers $misses]
  } elseif {![info exists eco_hold_repair] || $eco_hold_repair} {
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations \
      -max_buffer_percent $hold_buffer_percent -skip_pin_swap
  }
  # Slew and capacitance on the extracted parasitics, where the settings
  # ask for it, with the global-route stage's margin
  # The repair reads the estimator's parasitics, not the extracted ones:
  # without an estimate it had sized run 30's 64 cells on wire-load
  # models (EST-0027). The estimate replaces the extracted parasitics,
  # which nothing after it reads.
  # Nets over the slew limit once extracted get a buffer at their
  # driver first, while the extracted parasitics are still loaded
  if {[info exists eco_slew_buffer]} {
    slew_pass $eco_slew_buffer eco${round}_slew
  }
  # Or, where the settings name a split buffer, one buffer for the sinks
  # of each such net that stand beyond the reach (slew_pass.tcl)
  if {[info exists eco_slew_split_buffer]} {
    slew_split_pass $eco_slew_split_buffer $eco_slew_split_reach eco${round}_slew
  }
  timing_line "ECO: round $round, after the hold and slew passes"
  if {[info exists eco_repair_design] && $eco_repair_design} {
    estimate_parasitics -placement
    set before_design [llength [$block getInsts]]
    repair_design {*}[expr {[info exists repair_slew_margin] ? [list -slew_margin $repair_slew_margin] : {}}]
    puts [format "ECO: round %d, %d cells added by slew repair" $round \
      [expr {[llength [$block getInsts]] - $before_design}]]
  }
  round_placement $before

  set nets  [touched_nets $block $before]
  set wires 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  # Nets that the last detailed route left with a marker are routed
  # again with the touched ones, where the settings name that report
  if {[info exists eco_marker_report] && $eco_marker_report ne ""} {
    set marked 0
    set markers [marker_nets $reports/$eco_marker_report]
    foreach name $markers {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        # The database holds the escaped name, as the report gives it;
        # run 46's round looked for the name unescaped and found none
        set net [$block findNet [string map {\\[ [ \\] ]} $name]]
      }
      if {$net eq "NULL"} {
        error "eco.tcl: no net $name, named in $eco_marker_report"
      }
      set name [$net getName]
      if {[$net isSpecial] || [dict exists $nets $name]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
      }
      dict set nets $name $net
      incr marked
    }
    puts [format "ECO: round %d, %d of %d nets with a routing marker rerouted too" $round $marked [llength $markers]]
  }
  puts [format "ECO: round %d, %d cells added, %d nets rerouted (%d had wiring)" $round \
    [expr {[llength [$block getInsts]] - $count}] [dict size $nets] $wires]
  # Where the settings ask for it, every signal net loses its wiring and
  # the detailed router routes them all again on the global router's
  # guides. With only the touched nets' wiring removed, the top's first
  # ECO round (on run 28) read 488,669 violations in the router's first
  # pass, against 6,971 in the stage's own first pass, and was stopped.
  if {[info exists eco_reroute_all] && $eco_reroute_all} {
    set all 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr all
    }
    puts [format "ECO: round %d, wiring removed from all %d routed signal nets" $round $all]
  }
  # Congestion is allowed, as at the global-route stage's own end: run
  # 30's first round stopped here on GRT-0232 after 25 minutes, with
  # 1,298 cells added to the partition
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_4_eco_congestion.rpt
  # With every net's wiring removed, the guides come from a global route
  # of the whole design, as at the global-route stage. Run 30's
  # incremental route ended in congestion (GRT-0115) and its detours
  # took setup from -46.2 to -307.0 ps once routed (ring/net29927: 420 um
  # of wire over 70 um of half perimeter). The round is judged on the
  # router's parasitics before the detailed route, and stops where the
  # settings bound the setup slack there.
  # Where the settings keep the guides, the nets that the round did not
  # touch are routed again on their own guides from the stage's global
  # route, and only the touched ones on new guides from the incremental
  # route. The router then lays nearly the wires that the extracted
  # slack was read on.
  set keep_guides [expr {[info exists eco_keep_guides] && $eco_keep_guides}]
  if {$keep_guides} {
    set guided 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
        incr guided
      }
    }
    puts [format "ECO: round %d, %d signal nets with guides" $round $guided]
    if {$guided < [llength [$block getNets]] / 2} {
      error "ECO: round $round, only $guided nets kept their guides"
    }
  }
  if {[info exists eco_reroute_all] && $eco_reroute_all && !$keep_guides} {
    global_route -congestion_iterations $global_route_iterations -allow_congestion \
      -congestion_report_file $reports/5_4_eco_congestion_full.rpt -resistance_aware -verbose
    estimate_parasitics -global_routing
    timing_line "ECO: round $round, after global route"
    if {[info exists eco_route_setup_floor] && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_route_setup_floor} {
      write_db $stem.round$round.global.odb
      error "ECO: round $round, setup below [set eco_route_setup_floor] ps after global route; the detailed route is not started"
    }
  }
  # The detailed router routes every net that has guides, and the global
  # router keeps those of the last stage's route in the database: with
  # them, the round's router laid tracks for all 77,550 nets over their
  # standing wiring and read 1,483,439 violations a third of the way
  # through its first pass. Where the round keeps the wiring, only the
  # nets that lost theirs keep guides. Kept so, the router still read
  # 1,480,822 violations a third of the way through its first pass, all
  # on the standing wiring (markers of a few nm on M3, one net each):
  # the settings do not keep the wiring now.
  if {!([info exists eco_reroute_all] && $eco_reroute_all)} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
        continue
      }
      if {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
      }
    }
    puts [format "ECO: round %d, guides cleared from %d nets whose wiring stands" $round $cleared]
  }
  # A round that only swapped threshold voltages left every wire valid
  # and routes nothing
  if {[dict size $nets] == 0 && !([info exists eco_reroute_all] && $eco_reroute_all)} {
    puts "ECO: round $round, no net lost its wiring, no detailed route"
    set swaps_only 1
  } else {
    set swaps_only 0
    # The database before the detailed route, for a route run again alone
    write_db $stem.round$round.unrouted.odb
    detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $eco_route_passes -verbose 1
    puts "ECO: round $round, [count_violations $reports/5_4_eco_drc.rpt] routing violations"
  }
  # The routed database is kept before fill, so that a later stop does
  # not lose the detailed route
  write_db $stem.round$round.routed.odb
  filler_placement [fill_masters $block $fill_cells]
  global_connect
  check_placement -verbose
}
# The incremental global route removes the wiring of every net whose
# cell changed master, twins included: run 56's top, swapped so, lost
# the wiring of the 14 nets of its ten swapped cells (the sign-off's
# LVS found them open). A round that only swapped threshold voltages is
# therefore applied again in a session of its own on the stage's input,
# whose wiring stands, by the swap alone (vt_apply.tcl).
if {[info exists swaps_only] && $swaps_only} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [lindex [dict get $before $name] 0]} {
      lappend swaps $name $master
    }
  }
  set list_file $stem.vt_swaps.txt
  set handle [open $list_file w]
  foreach {name master} $swaps {
    puts $handle "$name $master"
  }
  close $handle
  puts [format "ECO: %d threshold-voltage swaps written to %s" [expr {[llength $swaps] / 2}] $list_file]
  set ::env(VT_INPUT) $::env(INPUT)
  set ::env(VT_SWAPS) $list_file
  set ::env(VT_OUTPUT) $::env(OUTPUT)
  puts [exec [info nameofexecutable] -no_init -no_splash -exit -threads 1 $::env(FLOW_DIR)/vt_apply.tcl 2>@1]
} else {
  write_db $::env(OUTPUT)
}
