# ------------------------------------------------------------------
# floorplan.tcl  top outline around the row of partitions
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

# ==================================================================
# Outline
# ==================================================================

# Four partitions in a row with a spine channel between each two, and
# the top's own zones around them. Widths are whole sites and heights
# whole pairs of rows.
set partition [[ord::get_db] findMaster $partition_master]
set width     [expr {double([$partition getWidth]) / $dbu}]
set height    [expr {double([$partition getHeight]) / $dbu}]
set count     0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    incr count
  }
}

set site_width  0.054
set row_pair    0.54
set core_width  [expr {$west_width + $count * $width + ($count - 1) * $partition_channel + $east_width}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil(($south_height + $height + $north_height) / $row_pair) * $row_pair}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Floorplan: %d partitions of %.2f x %.2f um, core %.2f x %.2f um" \
  $count $width $height $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)

write_db $::env(OUTPUT)
