# ------------------------------------------------------------------
# macros.tcl  SRAM column pairs at the west and east edges
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

# ==================================================================
# Column pairs
# ==================================================================

# Pairs 0 to 4 stand in the west column pair and 5 to 9 in the east
# one, pair 0 and pair 5 at the top. In each row the low macro (bits
# [63:0]) is mirrored so that its pins, on the left edge in the LEF,
# face the high macro's pins across the channel. The outer macros and
# the top row are flush with the core, because rows narrower than a
# tap pitch beside them would get no tap. The rows of a column stand a
# small gap apart, not abutted (settings, Macros).
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Macro pins must sit on M4 tracks, so the stack's top is snapped down
# to the track pattern rather than pushed up out of the core
set master  [[ord::get_db] findMaster $macro_master]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set center  [expr {([$pin yMin] + [$pin yMax]) / 2}]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set stack_top [expr {[$core yMax] - [$master getHeight] + $center - $m4_origin}]
set stack_top [expr {(floor($stack_top / double($m4_step)) * $m4_step + $m4_origin - $center) / $dbu}]

# The row pitch is rounded up to whole M4 tracks, so that every row's
# pins stay on the track pattern
set row_span  [expr {[$master getHeight] + round($macro_row_gap * $dbu)}]
set row_pitch [expr {int(ceil(double($row_span) / $m4_step)) * $m4_step}]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $macro_master} {
    continue
  }
  if {![regexp $macro_pattern [$inst getName] -> index]} {
    error "macro [$inst getName] has no ring index in its name"
  }
  set pair [expr {$index / 2}]
  set half [expr {$index % 2 ? "high" : "low"}]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set column [expr {$pair / $pairs_per_column}]
  set row    [expr {$pair % $pairs_per_column}]

  if {$column == 0} {
    set left $core_x0
  } else {
    set left [expr {$core_x1 - 2 * $width - $channel_width}]
  }
  if {$half eq "low"} {
    set x $left
    set orientation MY
  } else {
    set x [expr {$left + $width + $channel_width}]
    set orientation R0
  }
  set y [expr {$stack_top - double($row * $row_pitch) / $dbu}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
puts "Macros: $placed $macro_master placed"

# ==================================================================
# Rows
# ==================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUTPUT)
