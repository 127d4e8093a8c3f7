# ------------------------------------------------------------------
# skew_pass.tcl  clock pads for setup on a routed database, one pass
# ------------------------------------------------------------------
#
# With 5% of on-chip variation, a path whose launch and capture clocks
# part at the root pays about a tenth of the insertion delay (45 ps of
# run 27's 465 ps). Each register leaf net that captures a setup miss
# gets pad buffers between its driver and its registers' clock pins,
# one for each step of delay by which the worst of those registers'
# data pins misses the margin, but no more than the worst path that the
# same registers launch can give up and keep the margin, and no more
# than their data pins' hold slack at the fast corner can take and keep
# the hold margin (scan inputs aside, whose hold buffers cost no
# functional path). Slack is read once, on the database's own
# parasitics, with no timing update between insertions. The hold misses
# that the pads make at scan inputs are left to the hold pass that
# follows. A clock gate whose enable misses setup is padded at its clock
# pin alike, within the launch slack and hold of the registers below it.
# Returns the number of leaves and gates padded and of pads.
#
# On run 27's routed partition (extracted, slow corner), 205 of the 210
# leaves that captured the 2,009 setup misses had enough launch slack
# for the pads that they wanted; their data pins' hold slack ran from
# 10.4 ps (median 36.2 ps), their scan inputs' from -1.5 ps.

proc skew_pass_slack {pin kind} {
  set slack [get_property $pin $kind]
  if {![string is double -strict $slack] || abs($slack) > 1e5} {
    return ""
  }
  return $slack
}

# A register's clock pin, or an empty string for a clock gate, a macro
# or a cell without one
proc skew_pass_clock {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] eq "CLK" && [get_property $other direction] eq "input"} {
      return $other
    }
  }
  return ""
}

# The clock pins of the registers below a clock gate, through clock
# buffers, inverters and further gates
proc skew_pass_below {gate} {
  set block [ord::get_db_block]
  set pins {}
  set nets [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  for {set depth 0} {$depth < 100 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
          lappend pins [get_pins "[$inst getName]/CLK"]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Pads for a group: what its worst capture slack wants, no more than
# its launch slack gives up above the margin, nor its data pins' hold
# above the hold margin can take
proc skew_pass_steps {capture launch hold margin step hold_margin fast_step limit} {
  set wanted [expr {$margin - $capture}]
  if {$launch ne ""} {
    set wanted [expr {min($wanted, $launch - $margin)}]
  }
  set steps [expr {min($limit, int(round($wanted / $step)))}]
  if {$hold ne ""} {
    set steps [expr {min($steps, int(floor(($hold - $hold_margin) / $fast_step)))}]
  }
  return $steps
}

proc skew_pass {margin buffer step hold_margin fast_step limit prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Register leaf nets that capture a miss, and clock gates whose enable
  # misses
  set leaves [dict create]
  set gates  [dict create]
  # The endpoints are read off the paths first: a pin's slack query can
  # search again and free the paths (SIGSEGV in getProperty)
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend ends [get_property $path endpoint]
  }
  foreach end $ends {
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm ne "NULL" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set slack [skew_pass_slack $end slack_max]
      set name [[$iterm getInst] getName]
      if {$slack ne "" && (![dict exists $gates $name] || $slack < [dict get $gates $name])} {
        dict set gates $name $slack
      }
      continue
    }
    set clock [skew_pass_clock $end]
    if {$clock eq ""} {
      continue
    }
    set net [get_nets -of_objects $clock]
    if {$net ne ""} {
      dict set leaves [get_full_name $net] $net
    }
  }

  # Each leaf's worst capture and launch slack, read before any pad
  set plans {}
  set planned [dict create]
  dict for {name net} $leaves {
    set capture ""
    set launch  ""
    set hold    ""
    set loads   {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin lib_pin_name] ne "CLK" || [get_property $pin direction] ne "input"
          || [skew_pass_clock $pin] eq ""} {
        continue
      }
      lappend loads $pin
      foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other lib_pin_name] eq "CLK"} {
          continue
        }
        set slack [skew_pass_slack $other slack_max]
        if {$slack eq ""} {
          continue
        }
        if {[get_property $other direction] eq "output"} {
          if {$launch eq "" || $slack < $launch} { set launch $slack }
          continue
        }
        if {$capture eq "" || $slack < $capture} {
          set capture $slack
        }
        set early [skew_pass_slack $other slack_min]
        if {$early ne "" && [get_property $other lib_pin_name] ni {SI SE}
            && ($hold eq "" || $early < $hold)} {
          set hold $early
        }
      }
    }
    if {$capture eq "" || [llength $loads] == 0} {
      continue
    }
    set steps [skew_pass_steps $capture $launch $hold $margin $step $hold_margin $fast_step $limit]
    if {$steps > 0} {
      lappend plans [list $name $loads $steps]
      dict set planned $name $steps
    }
  }

  # A gate's pad delays every register below it. Its enable's miss sets
  # what it wants; the registers' launch paths, less the pads planned on
  # their own leaves, and their data pins' hold, with the enable's own
  # hold, set what it may take.
  dict for {gate enable} $gates {
    set registers [skew_pass_below $gate]
    set launch ""
    set hold   [skew_pass_slack [get_pins $gate/ENA] slack_min]
    foreach pin $registers {
      set net [get_full_name [get_nets -of_objects $pin]]
      set used [expr {[dict exists $planned $net] ? [dict get $planned $net] * $step : 0.0}]
      foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        set kind [get_property $other lib_pin_name]
        if {$kind eq "CLK"} {
          continue
        }
        if {[get_property $other direction] eq "output"} {
          set slack [skew_pass_slack $other slack_max]
          if {$slack ne "" && ($launch eq "" || $slack - $used < $launch)} {
            set launch [expr {$slack - $used}]
          }
        } elseif {$kind ni {SI SE}} {
          set early [skew_pass_slack $other slack_min]
          if {$early ne "" && ($hold eq "" || $early < $hold)} {
            set hold $early
          }
        }
      }
    }
    set steps [skew_pass_steps $enable $launch $hold $margin $step $hold_margin $fast_step $limit]
    if {$steps > 0} {
      lappend plans [list $gate [list [get_pins $gate/CLK]] $steps]
    }
  }

  set pads 0
  foreach plan $plans {
    lassign $plan name pins steps
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $pins]
    for {set index 0} {$index < $steps} {incr index} {
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]] \
        -buffer_name ${prefix}_$pads -net_name ${prefix}net_$pads
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      incr pads
    }
  }
  return [list [llength $plans] $pads]
}
