# ------------------------------------------------------------------
# band_guides.tcl  route guides kept off M6 in the framer bands
# ------------------------------------------------------------------
#
# Sourced by global_route.tcl after its last route. The bands' blockage
# already takes their M6 capacity from the global router, but a layer
# change between M5 and M7 inside a band uses no M6 capacity, and the
# router still leaves an M6 guide there. Run 36's detailed router
# followed three of them into the blockage (M6 shorts at via landings).
# Each such change moves to the nearest gcell row clear of the band,
# along the net's own M7 guide and with an M5 guide up to it. An M7
# guide that ends inside the band at both ends becomes an M5 guide.

set band_tech  [ord::get_db_tech]
set band_m6    [$band_tech findLayer $band_layer]
set band_m5    [$band_tech findRoutingLayer [expr {[$band_m6 getRoutingLevel] - 1}]]
set band_m7    [$band_tech findRoutingLayer [expr {[$band_m6 getRoutingLevel] + 1}]]
set band_grid  [$block getGCellGrid]
if {$band_grid eq "NULL"} {
  error "band_guides.tcl: no gcell grid, run after global routing"
}
set band_rows [concat [$band_grid getGridY] [[$block getDieArea] yMax]]

# Bands: full-width blockages on the band layer
set band_die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $band_m6 && [$box xMin] <= [$band_die xMin] && [$box xMax] >= [$band_die xMax]} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if {[llength $bands] == 0} {
  error "band_guides.tcl: no full-width $band_layer blockage"
}

# Band that holds a y range, as {bottom top below above}: the nearest
# gcell rows wholly outside it, each as {low high}
proc band_of {low high} {
  foreach band $::bands {
    lassign $band bottom top
    if {$low >= $bottom && $high <= $top} {
      set below {}
      set above {}
      foreach row_low [lrange $::band_rows 0 end-1] row_high [lrange $::band_rows 1 end] {
        if {$row_high <= $bottom} {
          set below [list $row_low $row_high]
        }
        if {$row_low >= $top && $above eq ""} {
          set above [list $row_low $row_high]
        }
      }
      return [list $bottom $top $below $above]
    }
  }
  return {}
}

proc band_guide {net layer via x1 y1 x2 y2} {
  set rect [odb::Rect]
  $rect init $x1 $y1 $x2 $y2
  odb::dbGuide_create $net $layer $via $rect 0
}

# Each layer change goes to the row outside the band on the side where
# the net's M7 guide leaves it, the nearer one where it leaves on both
set moved     0
set converted 0
set left      0
foreach net [$block getNets] {
  set stacks {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] eq $band_m6 && [llength [band_of [$box yMin] [$box yMax]]]} {
      lappend stacks $guide
    }
  }
  foreach stack $stacks {
    set box [$stack getBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    lassign [band_of $y1 $y2] bottom top below above
    set north 0
    set south 0
    set stubs {}
    foreach guide [$net getGuides] {
      set other [$guide getBox]
      # An M7 guide joins the stack where it overlaps or abuts its
      # gcell: the router's M7 guides are two gcells long and overlap by
      # one, so the last one may end on the stack's edge (in run 47's
      # top, reset_east_n's M7 ended at the stack's lower edge, the
      # stack was taken for a stub, and the guides were left apart,
      # DRT-0218)
      if {[$guide getLayer] eq $band_m7} {
        if {[$other xMin] > $x2 || [$other xMax] < $x1 || [$other yMin] > $y2 || [$other yMax] < $y1} {
          continue
        }
      } elseif {[$other xMin] > $x1 || [$other xMax] < $x2 || [$other yMin] > $y1 || [$other yMax] < $y2} {
        continue
      }
      if {[$guide getLayer] eq $band_m5 && [$guide getViaLayer] eq $band_m6} {
        band_guide $net $band_m5 $band_m5 [$other xMin] [$other yMin] [$other xMax] [$other yMax]
        odb::dbGuide_destroy $guide
        continue
      }
      if {[$guide getLayer] ne $band_m7} {
        continue
      }
      if {[$other yMax] > $top && [llength $above]} {
        set north 1
      }
      if {[$other yMin] < $bottom && [llength $below]} {
        set south 1
      }
      if {[$other yMax] <= $top && [$other yMin] >= $bottom} {
        lappend stubs $guide
      }
    }
    odb::dbGuide_destroy $stack
    if {!$north && !$south} {
      # M7 stub inside the band: M5 carries it instead
      foreach stub $stubs {
        set other [$stub getBox]
        band_guide $net $band_m5 $band_m5 [$other xMin] [$other yMin] [$other xMax] [$other yMax]
        odb::dbGuide_destroy $stub
      }
      incr converted
      continue
    }
    if {$north && (!$south || [lindex $above 0] - $y2 <= $y1 - [lindex $below 1])} {
      lassign $above row_low row_high
      set low  $y1
      set high $row_high
    } else {
      lassign $below row_low row_high
      set low  $row_low
      set high $y2
    }
    band_guide $net $band_m5 $band_m5 $x1 $low $x2 $high
    band_guide $net $band_m5 $band_m6 $x1 $row_low $x2 $row_high
    band_guide $net $band_m6 $band_m7 $x1 $row_low $x2 $row_high
    band_guide $net $band_m7 $band_m7 $x1 $low $x2 $high
    incr moved
  }
}

# What is left on M6 in a band
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] eq $band_m6 && [llength [band_of [$box yMin] [$box yMax]]]} {
      incr left
    }
  }
}
puts "Route: $band_layer guides in the bands: $moved layer changes moved out, $converted dropped with their M7 stub, $left left"
