# ------------------------------------------------------------------
# place.tcl  repair and detailed placement, ideal clocks
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ==================================================================
# Repair
# ==================================================================

# One tie cell drove 128 inputs across the syndrome bank, since the kept
# hierarchy holds constants out of the instances, so each load gets a
# tie cell of its own. Every port gets a buffer. Both come ahead of the
# parasitics estimate, which they would leave stale (EST-0104).
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,clone"

# ==================================================================
# Detailed placement
# ==================================================================

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt

# Worst path of each of the worst start points, by unit and depth, for
# the RTL owners
set rows   {}
set starts {}
set ends   {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
  lappend ends [list [get_property $path_end slack] $path_end]
}
foreach entry [lsort -real -index 0 $ends] {
  set path_end [lindex $entry 1]
  set start [get_full_name [get_property $path_end startpoint]]
  if {[dict exists $starts $start] || [dict size $starts] >= 25} {
    continue
  }
  dict set starts $start 1
  set end   [get_full_name [get_property $path_end endpoint]]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set levels [expr {max([llength [lsort -unique $cells]] - 2, 0)}]
  lappend rows [format "%-8.1f %-6d %-12s %-12s %s -> %s" [get_property $path_end slack] $levels \
    [lindex [split $start /] 0] [lindex [split $end /] 0] $start $end]
}
set handle [open $reports/3_place_worst_paths.txt w]
puts $handle [format "%-8s %-6s %-12s %-12s %s" slack levels start_unit end_unit "start -> end"]
puts $handle [join $rows "\n"]
close $handle

# Where each unit's cells stand: the median and the middle 80% of
# their x and y, against the bands that the floorplan meant them for
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match */* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units [lindex [split [$inst getName] /] 0] [list $x $y]
}
set handle [open $reports/3_place_units.txt w]
puts $handle [format "%-12s %7s %22s %22s" unit cells "x 10%/50%/90% um" "y 10%/50%/90% um"]
dict for {unit points} $units {
  set spread {}
  foreach axis {0 1} {
    set sorted [lsort -integer [lmap point $points {lindex $point $axis}]]
    set count  [llength $sorted]
    lappend spread [format "%6.1f %6.1f %6.1f" \
      [expr {[lindex $sorted [expr {$count / 10}]] / double($dbu)}] \
      [expr {[lindex $sorted [expr {$count / 2}]] / double($dbu)}] \
      [expr {[lindex $sorted [expr {9 * $count / 10}]] / double($dbu)}]]
  }
  puts $handle [format "%-12s %7d %22s %22s" $unit [llength $points] {*}$spread]
}
close $handle

# Threshold flavours after repair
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
puts [format "Placement: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $whs]]
report_design_area

write_db $::env(OUTPUT)
