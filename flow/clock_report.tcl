# ------------------------------------------------------------------
# clock_report.tcl  insertion, skew and split depth of a tree
# ------------------------------------------------------------------

# Sourced after a tree is built, with timing updated and clock_arrival.tcl
# read. clock_report writes the register insertion delay and skew, and for
# the worst setup paths between registers the depth at which the launch
# and capture clock paths part. Derate applies to the clock path below
# that point only, so a path that parts at the root pays it on its whole
# insertion.

# Clock cells from the root down to an instance's clock pin
proc clock_path_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input ""
    foreach name {A CLK} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      error "clock_report: no clock input on [$inst getName]"
    }
    set cells [linsert $cells 0 $inst]
    set net [$input getNet]
  }
  return $cells
}

proc clock_report {file {count 100}} {
  set block [ord::get_db_block]

  # Insertion and skew at the register clock pins
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock_report: no register clock pin has an arrival"
  }
  set sorted [lsort -real $arrivals]
  set n [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $n}]
  set quantiles {}
  foreach p {0 5 50 95 100} {
    lappend quantiles [lindex $sorted [expr {int(floor($p / 100.0 * ($n - 1)))}]]
  }

  set handle [open $file w]
  puts $handle [format "Insertion: %d register clock pins, mean %.1f ps, min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f ps (slow corner)" \
    $n $mean {*}$quantiles]
  puts $handle [format "Skew: %.1f ps between the earliest and latest register clock pin, %.1f ps from 5%% to 95%%" \
    [expr {[lindex $quantiles 4] - [lindex $quantiles 0]}] [expr {[lindex $quantiles 3] - [lindex $quantiles 1]}]]

  # Split depth of the worst register-to-register paths
  puts $handle ""
  puts $handle [format "%9s %6s %6s %6s %9s %9s %9s  %s" slack_ps split launch capture split_ps launch_ps capture_ps endpoint]
  set depths {}
  set below {}
  set paths 0
  # The path ends are read out first, since querying arrivals can free them
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count [expr {20 * $count}] -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path slack] [sta::sta_to_db_pin [get_property $path startpoint]] \
      [sta::sta_to_db_pin [get_property $path endpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach entry $ends {
    lassign $entry slack start end endpoint
    if {$paths >= $count} {
      break
    }
    if {$start eq "NULL" || $end eq "NULL"} {
      continue
    }
    set launch_pin [[$start getInst] findITerm CLK]
    set capture_pin [[$end getInst] findITerm CLK]
    if {$launch_pin eq "NULL" || $capture_pin eq "NULL"} {
      continue
    }
    set launch [clock_path_cells $launch_pin]
    set capture [clock_path_cells $capture_pin]
    set split 0
    while {$split < [llength $launch] && $split < [llength $capture] \
             && [lindex $launch $split] eq [lindex $capture $split]} {
      incr split
    }
    set split_arrival 0.0
    if {$split > 0} {
      set cell [lindex $launch [expr {$split - 1}]]
      set output [$cell getFirstOutput]
      set split_arrival [late_arrival [get_pins [$cell getName]/[[$output getMTerm] getName]]]
    }
    set launch_arrival [late_arrival [get_pins [[$start getInst] getName]/CLK]]
    set capture_arrival [late_arrival [get_pins [[$end getInst] getName]/CLK]]
    puts $handle [format "%9.1f %6d %6d %6d %9.1f %9.1f %9.1f  %s" $slack $split \
      [llength $launch] [llength $capture] $split_arrival $launch_arrival $capture_arrival $endpoint]
    lappend depths $split
    lappend below [expr {$launch_arrival - $split_arrival}]
    incr paths
  }
  if {$paths == 0} {
    error "clock_report: no register-to-register setup path read"
  }
  set summary [format "Split: %d worst paths, split depth mean %.1f (min %d, max %d), launch insertion below the split mean %.1f ps" \
    $paths [expr {double([tcl::mathop::+ {*}$depths]) / $paths}] [tcl::mathfunc::min {*}$depths] \
    [tcl::mathfunc::max {*}$depths] [expr {[tcl::mathop::+ {*}$below] / $paths}]]
  puts $handle ""
  puts $handle $summary
  close $handle
  puts [format "Clock: insertion mean %.1f ps, min %.1f, max %.1f ps" $mean [lindex $quantiles 0] [lindex $quantiles 4]]
  puts "Clock: $summary"
}
