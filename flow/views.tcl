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
  set rects {}
  set from [$die yMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $from} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" 0.0 [expr {($from - [$die yMin]) / $um}] \
        [expr {([$die xMax] - [$die xMin]) / $um}] [expr {($low - [$die yMin]) / $um}]]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < [$die yMax]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" 0.0 [expr {($from - [$die yMin]) / $um}] \
      [expr {([$die xMax] - [$die xMin]) / $um}] [expr {([$die yMax] - [$die yMin]) / $um}]]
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
  set handle [open $::env(OUTPUT_LEF) w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  file delete $bloated
}
