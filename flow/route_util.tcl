# ------------------------------------------------------------------
# route_util.tcl  helpers of the detailed-routing stages
# ------------------------------------------------------------------

# Number of violations in a detailed router's report; a missing report
# stops the stage, since it would otherwise read as none
proc count_violations {report} {
  if {![file exists $report]} {
    error "no detailed-routing report $report"
  }
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $handle
  return $count
}

# Fill cells of every threshold flavour that the design uses: the
# settings name one flavour, and the filler placer wants a filler for
# each site of the rows' cells (DPL-0050 "No fillers found for SLVTN"
# otherwise, which stopped run 30's ECO round after its detailed route)
proc fill_masters {block cells} {
  set flavors [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
      dict set flavors $flavor 1
    }
  }
  set masters {}
  foreach cell $cells {
    regsub {_(R|L|SL)$} $cell "" base
    foreach flavor [dict keys $flavors] {
      lappend masters ${base}_$flavor
    }
  }
  return [lsort $masters]
}
