# ------------------------------------------------------------------
# clock_gates.tcl  clock gates cloned beside their registers
# ------------------------------------------------------------------

# Sourced by the tree stage before the tree is built. A gate with more
# sinks than clock_gate_max_sinks is cloned, the sinks split by location
# into groups of at most that many, and each clone placed at its group's
# centre. Its subtree is then short, so the tree builder need not delay
# every other leaf to match it. All clones share the gate's clock,
# enable and test enable nets.

# Sinks split into count groups by halving along the wider side
proc split_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set clones 0
set cloned_gates 0
foreach gate [$block getInsts] {
  if {![string match $clock_gate_master_pattern [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set count [expr {([llength $sinks] + $clock_gate_max_sinks - 1) / $clock_gate_max_sinks}]
  if {$count <= 1} {
    continue
  }

  # The first group stays on the gate, which moves to its centre
  set index 0
  foreach group [split_sinks $sinks $count] {
    set sx 0
    set sy 0
    foreach sink $group {
      incr sx [lindex $sink 1]
      incr sy [lindex $sink 2]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $cx $cy
      incr index
      continue
    }
    set name [$gate getName]_clone$index
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set source [[$gate findITerm $pin] getNet]
      if {$source ne "NULL"} {
        [$clone findITerm $pin] connect $source
      }
    }
    set leaf [odb::dbNet_create $block [$net getName]_clone$index]
    $leaf setSigType [$net getSigType]
    [$clone findITerm GCLK] connect $leaf
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    incr index
    incr clones
  }
  incr cloned_gates
}
puts [format "Clock: %d clock gates cloned, %d clones of at most %d sinks" $cloned_gates $clones $clock_gate_max_sinks]
if {$clones > 0} {
  detailed_placement
}
