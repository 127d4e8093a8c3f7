# ------------------------------------------------------------------
# macros.tcl  partitions in a row, FIFO macros at the west end
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

set core    [$block getCoreArea]
set tech    [ord::get_db_tech]

# Snap a coordinate down onto a layer's track pattern
proc snap {value layer axis} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  return [expr {int(floor(double($value - $origin) / $step)) * $step + $origin}]
}

# ==================================================================
# Partitions
# ==================================================================

# Partition i stands i steps east of the first, in one orientation.
# Its side pins are on M6 and its south pins on M5, so every origin
# sits on the pitch of both. The step is rounded down, so that no
# channel grows beyond its width.
set pitch_x [[$tech findLayer M5] getPitch]
set pitch_y [[$tech findLayer M6] getPitch]
set master  [[ord::get_db] findMaster $partition_master]
set first_x [expr {(([$core xMin] + round($west_width * $dbu)) / $pitch_x) * $pitch_x}]
set step    [expr {(([$master getWidth] + round($partition_channel * $dbu)) / $pitch_x) * $pitch_x}]
set row_y   [expr {(([$core yMin] + round($south_height * $dbu) + $pitch_y - 1) / $pitch_y) * $pitch_y}]

set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {![regexp $partition_pattern [$inst getName] -> index]} {
    error "partition [$inst getName] has no index in its name"
  }
  $inst setOrient R0
  $inst setLocation [expr {$first_x + $index * $step}] $row_y
  $inst setPlacementStatus FIRM
  incr partitions
}
puts "Macros: $partitions $partition_master placed"

# ==================================================================
# FIFO macros
# ==================================================================

# The two register files stand against the west core edge at mid
# height, mirrored so that their pins, on the left edge in the LEF,
# face the FIFO logic. The low half is below the high half.
set regfiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $regfile_master} {
    continue
  }
  if {![regexp $regfile_pattern [$inst getName] -> half]} {
    error "register file [$inst getName] has no half in its name"
  }
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set y [expr {$half eq "low" ? $middle - [$master getHeight] : $middle}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [expr {[snap [expr {$y + $center}] M4 y] - $center}]
  $inst setOrient MY
  $inst setLocation [$core xMin] $y
  $inst setPlacementStatus FIRM
  incr regfiles
}
puts "Macros: $regfiles $regfile_master placed"

# ==================================================================
# Framer bands
# ==================================================================

# The M6 bands of the partitions run on across the channels and both
# ends of the top, blocked for its signals and supplies, so that a
# framer bus finds the same free tracks over the whole width. Their
# heights come from the partition's own settings, read apart from ours.
set reader [interp create]
$reader eval [list source $partition_settings]
lassign [$reader eval {list $core_margin $band_offset $band_height $band_pitch}] \
  inner_margin band_offset band_height band_pitch
interp delete $reader

set layer  [$tech findLayer $band_layer]
set die    [$block getDieArea]
set master [[ord::get_db] findMaster $partition_master]
set base   [expr {$row_y + round(($inner_margin + $band_offset) * $dbu)}]
set limit  [expr {$row_y + [$master getHeight] - round($inner_margin * $dbu)}]
set bands  0
for {set bottom $base} {$bottom < $limit} {incr bottom [expr {round($band_pitch * $dbu)}]} {
  set top [expr {min($bottom + round($band_height * $dbu), $row_y + [$master getHeight])}]
  odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] $top
  incr bands
}
puts "Macros: $bands $band_layer bands blocked across the die"

# ==================================================================
# Rows
# ==================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUTPUT)
