# ------------------------------------------------------------------
# settings.tcl  fec_iteration implementation settings
# ------------------------------------------------------------------

# ==================================================================
# Constraints
# ==================================================================

# None: the partition's reset arrives synchronized from the top, so no
# reset port needs its removal check restored after the tree

# ==================================================================
# Floorplan
# ==================================================================

set utilization        0.48
set aspect_ratio       2.0
set core_margin        1.08

# M6 is kept free for the framer buses in one band of this height in
# every pitch, counted from the core's south edge
set band_pitch         24.0
set band_height        8.0
set band_offset        0.0

# ==================================================================
# Macros
# ==================================================================

set macro_master       fakeram_256x64
set pairs_per_column   5
set channel_width      10.0
set macro_halo         1.0

# Rows of a column stand one M4 track apart. The lowest read pin lies
# 0.048 um above a macro's south edge, and the M4 blockage of the macro
# below is wide metal that needs 0.072 um, so abutted rows gave run 27's
# 16 M4 spacing markers, which no detailed-routing pass cleared
set macro_row_gap      0.048

# Ring macro k holds pair k / 2, the low half when k is even
set macro_pattern      {gen_macro\\?\[(\d+)\\?\]}

# ==================================================================
# Pins
# ==================================================================

set side_pin_master    $macro_master
set west_pins          {in_valid in_sor in_row_valid in_row_break in_data*}
set east_pins          {out_valid out_sor out_row_valid out_row_break out_data*}
set south_pins         {cfg_* cnt_* core_clk core_rst_n scan_*}
set side_layer         M6
set south_layer        M5
set pin_length         0.5

# ==================================================================
# Grid
# ==================================================================

# M5 alone carries the supply across each framer band, so its straps
# stand dense enough to keep the static drop under the partition's share
set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           2.7
set m5_offset          0.3
set m6_width           0.288
set m6_spacing         0.096
set m6_pairs           3
set m6_clearance       0.2

# ==================================================================
# Taps
# ==================================================================

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

# ==================================================================
# Scan
# ==================================================================

# Chains per clock, numbered on from the first
set scan_chains        {core_clk 4}
set scan_first_chain   0
set scan_column        10.0

# ==================================================================
# Clock
# ==================================================================

# LVT tree on M5 wires, the SRAMs clocked ahead of their drivers
set clock_rc_layer          M5
set clock_root_buffer       BUFx12_ASAP7_75t_L
set clock_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size      20
set clock_cluster_diameter  40

# A gated clock's few sinks can share one leaf 100 um across: on run
# 13's tree a wire limit of 60 um took the worst clock slew from 111 ps
# to 64 ps (slow corner, placement parasitics) with 47 buffers
set clock_max_wire_length   60

# Clock gates with more sinks than this are cloned beside their
# registers before the tree is built (clock_gates.tcl)
set clock_gate_master_pattern ICG*
set clock_gate_max_sinks    64
set early_masters           {fakeram_256x64}
set early_clock_pins        clk
set macro_clock_lead        60.0
set macro_clock_wire_cost   0.5
set macro_clock_buffer      BUFx4_ASAP7_75t_L
set macro_buffer_delay      25.0
set macro_per_tap           2
set hold_margin             10.0

# No leaf is padded after the tree. On run 27's placement, in trial trees
# without repair (scripts/clock_probe.tcl, slow corner, placement
# parasitics), the tree alone spread the register clock pins from 367.4
# to 530.2 ps (mean 423.4 ps) and 3,592 endpoints other than clock-gate
# enables failed setup (TNS -117.7 ns): the bank's one gate of 1,984 sinks
# needed 250 ps below it, and the tree builder delayed every other leaf
# to match. Padding the leaves to the 90th percentile (1,439 pads, run
# 27) left 954 failing but raised the mean by 51 ps. With the gates
# cloned to 128 sinks the tree alone failed 804 (TNS -12.6 ns), and to
# 64 sinks 96 (TNS -1.2 ns, mean 406.2 ps, 5% to 95% from 375.1 to
# 436.0 ps). BUFx16f and a BUFx24 root lowered the mean to 387.6 ps but
# failed 341 (TNS -2.8 ns), and larger clusters 138 (TNS -1.3 ns).

# Chains are stitched again by clock leaf once the tree is built
# (scan_reorder.tcl). On run 27's tree the scan hold pass would have put
# 310 buffers on 291 scan inputs against 8,519 on 5,465 as stitched by
# location, for 5,056 um more scan wire (half-perimeter).
# Run 44, with the chains so ordered on run 43's placement, read hold
# -78.4 ps and setup TNS -4.27 ns at global route before repair, and
# its setup repair had not ended after an hour: the order is left out of
# the partition's runs until those paths are read (trial runs beside
# the main one set it again).
# set scan_order_script       scan_reorder.tcl

# Scan inputs get their hold buffers in one pass before the tool's hold
# repair (15 ps a BUFx2 at the fast corner, about)
set scan_hold_pass          1
set scan_hold_buffer        BUFx2_ASAP7_75t_L
set scan_hold_step          15.0
set clock_hold_repair       1
set hold_buffer_percent     20

# ==================================================================
# Routing
# ==================================================================

# Global routing keeps a quarter of each layer free, as the platform
# does, and 0.45 of M2 where the pins are dense. At 0.15 (0.30 on M2) the
# first detailed pass left 28,957 violations, most of them end-of-line
# and shorts on M2 and M3. The overflow that had called for those
# values came from the scan chains' detours.
set route_adjustment        0.25
set route_layer_adjustments {M2 0.45}
set route_congestion_iterations 30
set route_iterations        64
set fill_cells              {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ==================================================================
# Congestion
# ==================================================================

# Global routing (this section, not the one above, which global
# placement reads for its routability estimate) keeps a fifth of each
# layer free, 0.45 of M2 where the pins are dense and 0.10 of M6, the
# only horizontal layer over the SRAM columns. On run 7's tree, before
# any extra pass, the overflow read 11,966 at 0.25 (0.45 on M2), 7,263
# at 0.15 (0.30) and 6,280 with these values. It lies where the
# channels' nets cross the inner SRAM of each pair, on M4 and M3, and
# the extra passes are capped since they cannot clear it.
set global_route_adjustment        0.20
set global_route_layer_adjustments {M2 0.45 M6 0.10}
set global_route_iterations        20

# ==================================================================
# Detailed
# ==================================================================

# The first detailed-routing stage stops after this many passes and
# writes its database. At eight threads run 8's passes read 23,799,
# 4,838, 4,020, 115 and 32 violations (50, 80, 54, 28 and 5 minutes),
# then 16 from the sixth pass to the fiftieth. Its last violations
# are for an ECO on the routed database.
set detail_route_passes     8

# ==================================================================
# ECO
# ==================================================================

# Timing repair on the routed and filled database (eco.tcl): rounds,
# margins in ps, and the detailed router's passes in each round. With
# no rounds the stage passes the database on.
#
# A round reads the extracted parasitics of the routed database: the
# setup repair makes threshold-voltage swaps alone (vt_swap), whose
# twins share one layout; hold buffers go in one pass at the pins under
# the hold margin; the sinks of a net over the slew limit that stand
# beyond a reach of its driver get a buffer of their own
# (slew_pass.tcl). Only the new cells move (eco_lock_placement). Every
# net loses its wiring (eco_reroute_all) and is routed again on its own
# guides from the global-route stage, the new and touched nets on guides
# from the round's incremental global route (eco_keep_guides), so that
# the wires come back nearly where the slack was read. The detailed
# router, run on the standing wiring of the untouched nets, read over a
# million violations on that wiring in its first pass. A new global
# route of every net lays wires for which the repairs were not sized.
#
# On run 50 the extracted setup slack is -22.6 ps at 86 endpoints
# (ring/read_data[19][5] through the assembly into the bank's lane 36,
# about 600 ps of LVT cells on the path), hold -6.5 ps at one scan input
# (scan_in[3]) and -1.0 ps at another, and the scan enable's two
# BUFx24 nets (35 and 36 SE pins, up to 40 um from the driver) read up
# to 0.360 ns at the pins beyond 30 um. The hold buffer is the SLVT BUFx2, about 8 ps at the fast
# corner: a port's buffer costs the top the same delay at the slow
# corner on its setup to that port.
set eco_rounds              1
set eco_setup_margin        10
set eco_setup_repair        1
set eco_repair_tns          100
set eco_setup_moves         vt_swap
set eco_skew_pass           0
set eco_hold_pass           1
set eco_hold_margin         3
set eco_hold_buffer         BUFx2_ASAP7_75t_SL
set eco_hold_step           8.0
set eco_repair_design       0
set eco_slew_split_buffer   BUFx8_ASAP7_75t_L
set eco_slew_split_reach    20
set eco_lock_placement      1
set eco_route_passes        8
set eco_reroute_all         1
set eco_keep_guides         1
# Nets that the stage's detailed route left a marker on lose their
# wiring too
set eco_marker_report       5_2_route_drc.rpt

# ==================================================================
# Repair
# ==================================================================

# Hold is repaired after the tree with its margin. At global route,
# under incremental routing, the repair of run 19's 484 endpoints
# (-10.3 ps, SRAM write data) had not finished its first round after
# 30 minutes; the pass below takes its place
set route_hold_repair       0

# Hold at global route in one pass instead (hold_pass.tcl), to the
# tree's margin with the scan pass's buffer and step: run 19 had 484
# endpoints under it there, down to -10.3 ps at the SRAMs' write data
set route_hold_pass         1

# Slew margin at global route: the select nets of the syndrome bank's
# 64 lanes kept up to 0.38 ns against 0.32 ns once routed (run 14)
set repair_slew_margin      20

# Every leaf is padded again to the mean arrival on the routed clock at
# global route (clock_balance.tcl), before timing repair: sign-off holds
# each port register within 5% of the period of the mean, and run 14's
# output registers stood 62.7 ps before it. On run 19's tree, on
# placement parasitics, 30 pads took the port registers more than
# 45.5 ps before the mean from 28 to none. Up to run 23 only the port
# registers' leaves were padded here, and run 23's core leaves spread
# from 357.9 to 548.8 ps on the routed clock.
set route_balance_script        clock_balance.tcl
set clock_balance_ports         0
set clock_balance_target        mean
set clock_balance_port_exclude  {core_clk scan_*}
set clock_balance_buffer        BUFx8_ASAP7_75t_L
set clock_balance_tolerance     10.0
set clock_balance_rounds        5
set clock_balance_percentile    95
set block_port_latency          0.0

# ==================================================================
# Placement
# ==================================================================

set signal_layers      M2-M6
set clock_layers       M4-M6
set place_density      0.60

# Placement repair aims past zero, since the tree's skew took 90 ps
set setup_margin       30
