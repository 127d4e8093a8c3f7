# ------------------------------------------------------------------
# floorplan.tcl  partition outline from the synthesized area
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

# ==================================================================
# Synthesized area
# ==================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ==================================================================
# Outline
# ==================================================================

# Core width and height are whole sites and whole pairs of rows, so
# that every row ends on a site and both rails close the core.
set site_width  0.054
set row_pair    0.54
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect_ratio / $row_pair) * $row_pair}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)

# ==================================================================
# Framer bands
# ==================================================================

# The top routes framer buses across the partition on M6, so M6 is
# blocked for the partition's own signals in these bands. The grid's
# M5 straps still cross them.
set m6      [[ord::get_db_tech] findLayer M6]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set bottom  [expr {[$core yMin] + round($band_offset * $dbu)}]
while {$bottom < [$core yMax]} {
  set top [expr {min($bottom + round($band_height * $dbu), [$die yMax])}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
  set bottom [expr {$bottom + round($band_pitch * $dbu)}]
}

write_db $::env(OUTPUT)
