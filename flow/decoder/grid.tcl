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
# stop at the framer bands, and M7, M8 and M9 straps across the whole
# die, over the partitions too, with the top's supply pins on M9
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
# which the M8 straps meet in turn, so the stack runs M6 to M8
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

write_db $::env(OUTPUT)
