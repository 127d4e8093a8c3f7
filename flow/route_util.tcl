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
