# ------------------------------------------------------------------
# clock_probe.tcl  trial clock tree on a placed database, no repair
# ------------------------------------------------------------------
#
# Builds the register tree as the tree stage does (SRAM clock pins off
# the tree), with the tree builder's options given in PROBE_CTS_ARGS,
# and where PROBE_BALANCE is "mean" or a percentile, pads the leaves
# as clock_balance.tcl does (with PROBE_GATES=1, the registers behind a
# clock gate ahead of the gate). It reports the spread of the leaf nets'
# mean arrivals and setup at the slow corner on placement parasitics,
# before any timing repair. It writes no database: it is for choosing
# the tree stage's options on one placement.
#
# With PROBE_GATE_SINKS set, clock gates are first cloned to at most that
# many sinks (clock_gates.tcl), and with PROBE_REPORT set the tree's
# insertion, skew and split depths are written there (clock_report.tcl).
#
#   VARS_TCL=... SETTINGS=... SDC=... THREADS=4 INPUT=3_place.odb \
#   FLOW_DIR=flow PROBE_CTS_ARGS="-balance_levels" PROBE_BALANCE=mean \
#   openroad -exit scripts/clock_probe.tcl

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_arrival.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
set_propagated_clock [all_clocks]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $early_masters} {
    foreach pin $early_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}

if {[info exists ::env(PROBE_GATE_SINKS)]} {
  set clock_gate_max_sinks $::env(PROBE_GATE_SINKS)
  source $::env(FLOW_DIR)/clock_gates.tcl
}

set extra [expr {[info exists ::env(PROBE_CTS_ARGS)] ? $::env(PROBE_CTS_ARGS) : ""}]
set start [clock seconds]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$extra
repair_clock_nets -max_wire_length $clock_max_wire_length
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "Probe: tree in %d s, options {%s}" [expr {[clock seconds] - $start}] $extra]

# Spread of the register leaf nets' means, and of the pins
proc probe_spread {label} {
  set nets [dict create]
  set all {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    dict lappend nets [[$iterm getNet] getName] $arrival
    lappend all $arrival
  }
  set means {}
  dict for {net list} $nets {
    lappend means [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  }
  foreach {name values} [list leaves $means pins $all] {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    set q {}
    foreach p {0 5 50 95 100} {
      lappend q [lindex $sorted [expr {int(floor($p / 100.0 * ($n - 1)))}]]
    }
    set mean [expr {[tcl::mathop::+ {*}$sorted] / $n}]
    puts [format "Probe: %s %s %d, mean %.1f, min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f ps" \
      $label $name $n $mean {*}$q]
  }
}

# The SDC is read at global level, as in the tree stage
proc probe_timing {label} {
  uplevel #0 {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    set_false_path -from [get_ports {scan_en scan_mode}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  puts [format "Probe: %s setup WNS %.1f ps, TNS %.1f ns (slow), hold WNS %.1f ps, TNS %.1f ns (fast)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd min]] / 1000.0}]]
  # Failing endpoints: clock-gate enables apart from the rest
  set gates 0
  set others 0
  set worst_other ""
  set tns_other 0.0
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    # The path's slack property is in the user's unit (ps) already
    set slack [get_property $end slack]
    if {[string match */ENA [get_full_name $pin]]} {
      incr gates
    } else {
      incr others
      set tns_other [expr {$tns_other + $slack}]
      if {$worst_other eq "" || $slack < $worst_other} {
        set worst_other $slack
      }
    }
  }
  puts [format "Probe: %s failing setup endpoints: %d clock-gate enables, %d others (worst %s ps, TNS %.1f ns)" \
    $label $gates $others $worst_other [expr {$tns_other / 1000.0}]]
}

probe_spread tree
probe_timing tree
if {[info exists ::env(PROBE_REPORT)]} {
  clock_report $::env(PROBE_REPORT).tree 100
}
report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow -format end

if {[info exists ::env(PROBE_BALANCE)] && $::env(PROBE_BALANCE) ne "none"} {
  set clock_balance_ports 0
  if {$::env(PROBE_BALANCE) eq "mean"} {
    set clock_balance_target mean
  } else {
    unset -nocomplain clock_balance_target
    set clock_balance_percentile $::env(PROBE_BALANCE)
  }
  if {[info exists ::env(PROBE_GATES)]} {
    set clock_balance_gates $::env(PROBE_GATES)
  }
  if {[info exists ::env(PROBE_ROUNDS)]} {
    set clock_balance_rounds $::env(PROBE_ROUNDS)
  }
  set before [llength [$block getInsts]]
  source $::env(FLOW_DIR)/clock_balance.tcl
  puts [format "Probe: %d pads" [expr {[llength [$block getInsts]] - $before}]]
  probe_spread balanced
  probe_timing balanced
  if {[info exists ::env(PROBE_REPORT)]} {
    clock_report $::env(PROBE_REPORT).balanced 100
  }
  report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow -format end
}
