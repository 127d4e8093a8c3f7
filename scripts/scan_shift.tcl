# ------------------------------------------------------------------
# scan_shift.tcl  scan chain walk and netlist for shift simulation
# ------------------------------------------------------------------

# Run by scripts/scan_shift.py through openroad, with INPUT (database),
# CHAINS (chain report) and NETLIST (Verilog). FAULT cuts (cut) or
# swaps (swap) one link of chain FAULT_CHAIN after the walk, so that
# the netlist holds the fault and the report the stitched chains.

read_db $::env(INPUT)

set block    [ord::get_db_block]
set fault    [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {$fault ni {"" cut swap}} {
  error "unknown fault $fault"
}

# ==================================================================
# Net tracing
# ==================================================================

# The clock port that a clock pin traces back to, through clock gates
# and buffers
proc clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chain stages reached from a net, through the buffers and inverters
# that repair and hold fixing put on chain nets. Each stage is a list
# of kind (flop, block or port), object, pin index, inversion and the
# number of buffers and inverters passed.
proc stages_from {net invert} {
  set found {}
  set queue [list $net $invert 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net invert depth]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $bterm $index $invert $depth]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst 0 $invert $depth]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $inst $index $invert $depth]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        set inverting [string match *INV* [$master getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$invert ^ $inverting}] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return $found
}

# ==================================================================
# Chains
# ==================================================================

# A chain must not end on the first stage of a synchronizer, whose
# value at capture is not defined
set synchronizer_first {first_stage|stages\[0\]}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set sources {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend sources [list $index $bterm]
  }
}
if {![llength $sources]} {
  fail "no scan_in port"
}

set report  [open $::env(CHAINS) w]
set visited {}
set links   {}
foreach source [lsort -integer -index 0 $sources] {
  lassign $source chain bterm
  set net    [$bterm getNet]
  set length  0
  set invert  0
  set buffers 0
  set clocks {}
  set blocks {}
  set last   ""
  set ended  0
  set members {}
  while {$net ne "NULL"} {
    set stages [stages_from $net $invert]
    if {[llength $stages] != 1} {
      if {[llength $stages]} {
        fail "chain $chain forks at net [$net getName] into [llength $stages] stages"
      } else {
        fail "chain $chain breaks at net [$net getName] after $length flops"
      }
      break
    }
    lassign [lindex $stages 0] kind object index invert depth
    incr buffers $depth
    if {$kind eq "port"} {
      if {$index != $chain} {
        fail "chain $chain ends at scan_out\[$index\]"
      }
      set ended 1
      break
    }
    # A partition carries one pass of each of its chains
    set key "[$object getId]:$index"
    if {[dict exists $visited $key]} {
      fail "chain $chain reaches [$object getName] a second time"
      break
    }
    dict set visited $key 1
    if {$kind eq "flop"} {
      dict set clocks [clock_of [$object findITerm CLK]] 1
      lappend members $object
      set last   [string map {\\ ""} [$object getName]]
      set invert [expr {!$invert}]
      set net    [[$object findITerm QN] getNet]
      incr length
    } else {
      dict set clocks [clock_of [$object findITerm core_clk]] 1
      lappend blocks "[$object getName]:$index"
      set last   ""
      set net    [[$object findITerm "scan_out\[$index\]"] getNet]
    }
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain is clocked by [list [dict keys $clocks]]"
  }
  if {$last ne "" && [regexp $synchronizer_first $last]} {
    fail "chain $chain ends on synchronizer stage $last"
  }
  set clock [lindex [dict keys $clocks] 0]
  puts $report [format "chain %d clock %s flops %d buffers %d invert %d blocks %s last %s" $chain \
    [expr {$clock eq "" ? "none" : $clock}] $length $buffers $invert \
    [expr {[llength $blocks] ? [join $blocks ,] : "-"}] [expr {$last eq "" ? "-" : $last}]]
  puts "Chain: $chain on $clock, $length flops, $buffers buffers, [llength $blocks] blocks,\
    last [expr {$last eq "" ? "-" : $last}]"
  dict set links $chain $members
}
close $report

set chained 0
foreach {chain members} $links {
  incr chained [llength $members]
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

# ==================================================================
# Planted faults
# ==================================================================

if {$fault ne ""} {
  set members [dict get $links $::env(FAULT_CHAIN)]
  if {[llength $members] < 3} {
    error "chain $::env(FAULT_CHAIN) has too few flops of its own for a fault"
  }
  set middle  [expr {[llength $members] / 2}]
  set flop    [lindex $members $middle]
  set next    [lindex $members [expr {$middle + 1}]]
  set names   [lmap inst [list $flop $next] {string map {\\ ""} [$inst getName]}]
  switch $fault {
    cut {
      [$flop findITerm SI] disconnect
      puts "Planted: SI of [lindex $names 0] left open"
    }
    swap {
      set first  [[$flop findITerm SI] getNet]
      set second [[$next findITerm SI] getNet]
      [$flop findITerm SI] disconnect
      [$next findITerm SI] disconnect
      [$flop findITerm SI] connect $second
      [$next findITerm SI] connect $first
      puts "Planted: SI of [lindex $names 0] and [lindex $names 1] swapped"
    }
  }
}

write_verilog $::env(NETLIST)

if {$failures} {
  puts "scan_shift: $failures failures in the chains of [file tail $::env(INPUT)]"
  exit 1
}
puts "scan_shift: [llength $sources] chains, $chained of $scan_flops scan flops"
