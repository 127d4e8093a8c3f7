# ------------------------------------------------------------------
# views.tcl  abstract and timing views of the partition
# ------------------------------------------------------------------

source $::env(VARS_TCL)
source $::env(SETTINGS)
set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

# One corner a session. With several loaded, the fast view took the
# slow corner's clock-to-output and hid hold misses at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)
set block [ord::get_db_block]

# The model would count the SDC's input driver into every arc, clock
# port included, and the top adds its own driver again. The view is
# timed from a copy of the SDC without it.
set handle [open $::env(SDC)]
set lines [split [read $handle] "\n"]
close $handle
set sdc [file rootname $::env(OUTPUT_LIB)].sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $sdc

# The routed partition has its extracted parasitics. The views of the
# partition after its clock tree, which let the top start early, take
# placement estimates.
set spef [file rootname $::env(INPUT)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

write_timing_model -library_name fec_iteration_$corner $::env(OUTPUT_LIB)

# The abstract closes every layer, routed or not, but for M6 over the
# framer bands, where the top crosses the row of partitions. An exact
# abstract let the top's global route run through the partitions on M3
# to M6 (run 15), and one closed on M6 as well sent the top's clock
# trunk round them at 2.5 times its length.
if {[info exists ::env(OUTPUT_LEF)]} {
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  if {[llength $bands] == 0} {
    error "views: no M6 band obstruction in $::env(INPUT)"
  }
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set width [expr {([$die xMax] - [$die xMin]) / $um}]

  # The parts between the bands, in um from the south edge
  set regions {}
  set from [$die yMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $from} {
      lappend regions [list [expr {($from - [$die yMin]) / $um}] [expr {($low - [$die yMin]) / $um}]]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < [$die yMax]} {
    lappend regions [list [expr {($from - [$die yMin]) / $um}] [expr {([$die yMax] - [$die yMin]) / $um}]]
  }

  # Each part is closed only over the height that the partition's own
  # M6 metal takes, read from an exact abstract without the band
  # blockages. Cut at the band edges, the abstract left 33.1% of the M6
  # tracks free (run 14), under the third that the bands must hold.
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set exact [file rootname $::env(OUTPUT_LEF)].exact.lef
  write_abstract_lef $exact
  set handle [open $exact]
  set metal {}
  set layer ""
  set inside_obs 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obs 1
    } elseif {$inside_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$inside_obs && $layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend metal [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }
  close $handle
  file delete $exact
  set rects {}
  foreach region $regions {
    lassign $region low high
    set bottom ""
    set top ""
    foreach shape $metal {
      lassign $shape y1 y2
      if {$y2 <= $low || $y1 >= $high} {
        continue
      }
      set y1 [expr {max($y1, $low)}]
      set y2 [expr {min($y2, $high)}]
      if {$bottom eq "" || $y1 < $bottom} { set bottom $y1 }
      if {$top eq "" || $y2 > $top} { set top $y2 }
    }
    if {$bottom ne ""} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" 0.0 $bottom $width $top]
    }
  }

  set bloated [file rootname $::env(OUTPUT_LEF)].bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  set handle [open $bloated]
  set lines [split [read $handle] "\n"]
  close $handle
  set output {}
  set inside_obs 0
  set replaced 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obs 1
    } elseif {$inside_obs && [regexp {^\s*END\s*$} $line]} {
      set inside_obs 0
    }
    lappend output $line
    if {$inside_obs && [regexp {^\s*LAYER M6 ;} $line]} {
      # Skip the bloated rectangle, and put the parts between the bands
      while {[regexp {^\s*RECT} [lindex $lines [expr {$index + 1}]]]} {
        incr index
      }
      lappend output {*}$rects
      incr replaced
    }
  }
  if {$replaced != 1} {
    error "views: found $replaced M6 obstructions in the bloated abstract, not one"
  }

  # Each supply pin's M6 stripe is written as segments of one M5 strap
  # pitch pair, where the partition draws its current from the stripe.
  # The top's drop analysis feeds a block's current in at the middle of
  # each of its pin shapes: with whole stripes, each stripe's current
  # (7 mA) ran up to 6 um along 0.288 um of M6 to the top's nearest
  # via, and the partitions' pins read 40 to 58 mV of drop (top sign-off
  # on run 28). Neighbouring segments overlap by a micron, so that
  # every via that the top drops on a stripe lies inside one segment.
  set segment 5.4
  set overlap 1.0
  set split {}
  set supply ""
  set count 0
  foreach line $output {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> name]} {
      set supply $name
    } elseif {$supply ne "" && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set supply ""
    }
    if {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        && $x2 - $x1 > 2 * $segment} {
      set pieces [expr {int(ceil(($x2 - $x1) / $segment))}]
      set step [expr {($x2 - $x1) / $pieces}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set from [expr {max($x1, $x1 + $piece * $step - $overlap / 2)}]
        set to   [expr {min($x2, $x1 + ($piece + 1) * $step + $overlap / 2)}]
        lappend split [format "%sRECT  %.3f %s %.3f %s ;" $indent $from $y1 $to $y2]
      }
      incr count
      continue
    }
    lappend split $line
  }
  if {$count == 0} {
    error "views: no supply stripe to write as segments"
  }
  puts "Views: $count supply stripes written as segments of about $segment um"
  set output $split

  set handle [open $::env(OUTPUT_LEF) w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  file delete $bloated
}
