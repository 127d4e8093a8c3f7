# ------------------------------------------------------------------
# grid.tcl  top power grid to M9, joined to the partitions' M6 pins
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

# Rails, an M5 and M6 ring, M5 and M6 straps that end on the ring and
# stop at the framer bands, M7 straps that are cut back over the
# partitions below, and M8 and M9 straps across the whole die, with the
# top's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_ring -grid core -layers {M5 M6} -widths {0.504 0.544} -spacings {0.096} -core_offset {0.504}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset -extend_to_core_ring

add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays above M6 stand closer than the spacing rules
# allow, so their cut pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==================================================================
# Partition and register file grids
# ==================================================================

# Each partition's M6 supply pins meet the M7 straps that cross it,
# which the M8 straps meet in turn. Over the partitions only the stubs
# of those stacks stay (below).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $regfile_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid regfile -layer M5 -width $regfile_m5_width -spacing $regfile_m5_spacing \
  -pitch $regfile_m5_pitch -offset $regfile_m5_offset
add_pdn_stripe -grid regfile -layer M7 -width $regfile_m7_width -spacing $regfile_m7_spacing \
  -pitch $regfile_m7_pitch -offset $regfile_m7_offset
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfile -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# ==================================================================
# M7 over the partitions
# ==================================================================

# Over the partitions the top's supply runs on M8 and M9 alone, and M7
# is left to the signals that cross them. Each M7 strap is cut at the
# partition's edges. In every other column, a stub stays from each via
# onto a partition M6 pin to the nearest via up to an M8 strap of the
# same net: M6 and M8 both run east to west, and a pin that lies under
# an M8 strap of the other net reaches its own through a few um of M7.
# With stubs in every column, each column's track would be as closed as
# under a strap.
set tech [$block getTech]
set m7 [$tech findLayer M7]
set core [$block getCoreArea]
set column_pitch [expr {round($m7_pitch * $dbu)}]

set areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $areas] != 4} {
  error "grid: [llength $areas] partitions found, not 4"
}

set stubs 0
set kept_vias 0
set removed_vias 0
set cut_straps 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  set lower {}
  set upper {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set pair [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set entry [list $sbox [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                     [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox yMin] [$sbox yMax]]
        if {$pair eq {M6 M7}} {
          lappend lower $entry
        } elseif {$pair eq {M7 M8}} {
          lappend upper $entry
        }
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend straps [list $sbox $swire]
      }
    }
  }

  foreach area $areas {
    lassign $area ax1 ay1 ax2 ay2
    foreach entry $straps {
      lassign $entry strap swire
      set x1 [$strap xMin]
      set x2 [$strap xMax]
      set y1 [$strap yMin]
      set y2 [$strap yMax]
      if {$x1 < $ax1 || $x2 > $ax2 || $y1 >= $ay2 || $y2 <= $ay1} {
        continue
      }
      set column [expr {(($x1 + $x2) / 2 - [$core xMin]) / $column_pitch}]

      # Vias on this strap inside the partition, by their centres
      set strap_lower {}
      set strap_upper {}
      foreach kind {lower upper} {
        foreach via [set $kind] {
          lassign $via sbox vx vy
          if {$vx > $x1 && $vx < $x2 && $vy > $ay1 && $vy < $ay2} {
            lappend strap_$kind $via
          }
        }
      }

      # Stubs of the kept columns, merged where they overlap
      set spans {}
      set keep {}
      if {$column % 2 == 0} {
        foreach via $strap_lower {
          lassign $via sbox vx vy low high
          set nearest ""
          foreach other $strap_upper {
            set distance [expr {abs([lindex $other 2] - $vy)}]
            if {$nearest eq "" || $distance < $best} {
              set nearest $other
              set best $distance
            }
          }
          if {$nearest eq ""} {
            continue
          }
          lappend spans [list [expr {min($low, [lindex $nearest 3])}] [expr {max($high, [lindex $nearest 4])}]]
          lappend keep [lindex $via 0] [lindex $nearest 0]
        }
      }
      set merged {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
          lappend merged [list $low $high]
        }
      }

      odb::dbSBox_destroy $strap
      incr cut_straps
      if {$y1 < $ay1} {
        odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $ay1 STRIPE
      }
      if {$y2 > $ay2} {
        odb::dbSBox_create $swire $m7 $x1 $ay2 $x2 $y2 STRIPE
      }
      foreach span $merged {
        odb::dbSBox_create $swire $m7 $x1 [lindex $span 0] $x2 [lindex $span 1] STRIPE
        incr stubs
      }
      foreach via [concat $strap_lower $strap_upper] {
        set sbox [lindex $via 0]
        if {[lsearch -exact $keep $sbox] >= 0} {
          incr kept_vias
        } else {
          odb::dbSBox_destroy $sbox
          incr removed_vias
        }
      }
    }
  }
}
puts "Grid: M7 over the partitions: $cut_straps straps cut, $stubs stubs, $kept_vias vias kept, $removed_vias removed"

write_db $::env(OUTPUT)
