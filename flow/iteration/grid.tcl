# ------------------------------------------------------------------
# grid.tcl  partition power grid, M1 to M6 with pins on M6
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# M5 straps run through the framer bands, so that rows inside a band
# reach an M6 strap within half a band
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset

# M6 straps stand only between the bands, spread from one band edge to
# the next, so that M5 alone crosses no more than a band. pdngen puts the
# centre of a pair's first strap at the offset.
set m6_pair  [expr {2 * $m6_width + $m6_spacing}]
set m6_first [expr {$band_offset + $band_height + $m6_clearance + $m6_width / 2}]
set m6_step  [expr {($band_pitch - $band_height - 2 * $m6_clearance - $m6_pair) / ($m6_pairs - 1)}]
for {set pair 0} {$pair < $m6_pairs} {incr pair} {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $band_pitch -offset [expr {$m6_first + $pair * $m6_step}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==================================================================
# Macro grid
# ==================================================================

# The SRAMs carry their supply on M4 stripes across the whole macro,
# which the M5 straps meet from above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(OUTPUT)
