# ------------------------------------------------------------------
# settings.tcl  fec_decoder implementation settings
# ------------------------------------------------------------------

# ==================================================================
# Constraints
# ==================================================================

# Each reset port and the clock of its synchronizer, whose removal check
# in shift the flow restores after the tree
set removal_resets     {core_rst_n core_clk rx_rst_n rx_clk}

# ==================================================================
# Floorplan
# ==================================================================

# Zones around the row of partitions: the FIFO, ingress and
# configuration to the west, the output stage to the east and the
# counters along the south edge
set core_margin        2.16
set west_width         40.0
set east_width         30.0
set south_height       21.6
set north_height       5.4
set partition_channel  12.0

# The partition's framer bands continue across the top as blockages
set band_layer         M6
set partition_settings flow/iteration/settings.tcl

# ==================================================================
# Macros
# ==================================================================

set partition_master   fec_iteration
set partition_pattern  {u_iteration(\d)}
set regfile_master     fakeregfile_128x64
set regfile_pattern    {u_regfile_(low|high)}
set macro_halo         1.0

# ==================================================================
# Pins
# ==================================================================

set side_pin_master    $partition_master
set west_pins          {core_clk rx_clk core_rst_n rx_rst_n rx_valid rx_sor rx_type rx_data*}
set east_pins          {out_valid out_sor out_type out_data* alarm_*}
set south_pins         {scan_*}
set side_layer         M4
set south_layer        M5
set pin_length         0.5

# South pins of the top's own chains, in um east of the core's west
# edge (negative: west of the east edge). Chains 0 to 3 take the pins
# of the first and last partition instead.
set chain_pins {
  scan_in[4]   1.0
  scan_in[5]   3.0
  scan_out[5]  38.0
  scan_out[4]  -1.0
}

# ==================================================================
# Grid
# ==================================================================

set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.3
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513
set m7_width           0.544
set m7_spacing         0.192
set m7_pitch           10.8
set m7_offset          2.7
# The drop at the top was analysed on run 29's grid (own runs of
# OpenROAD's analysis on the grid stage's database, the kit's
# resistances per square and cut, each partition at 206.5 mW and each
# register file at 9.5 mW, fed at the bumps' points). The register
# files at the west edge read the most: 18.2 mV on VDD and 27.4 mV on
# VSS with 1.6 um M8 and M9 straps at 10.8 and 10 um and the core grid
# alone over the files; 10.6 and 21.0 mV with the files' own M5 straps
# below; 8.2 and 9.5 mV with M8 and M9 as here; 5.6 and 7.1 mV with the
# files' own M7 straps too. The partitions read 1.1 to 1.6 mV.
# M8 and M9 carry no signal at the top: their straps stand at the
# widest that the layers allow (2 um) and twice as dense as before.
set m8_width           2.0
set m8_spacing         0.7
set m8_pitch           5.4
set m8_offset          1.0
set m9_width           2.0
set m9_spacing         0.5
set m9_pitch           5.0
set m9_offset          1.0
# Over each register file, M5 straps at 1.8 um and M7 straps at 2.7 um
# of its own: its M4 supply pins had met only the core grid's 0.12 um M5
# straps, with few cuts to M6 at each crossing, and one M7 strap of
# each net
set regfile_m5_width   0.216
set regfile_m5_spacing 0.192
set regfile_m5_pitch   1.8
set regfile_m5_offset  0.6
set regfile_m7_width   0.544
set regfile_m7_spacing 0.192
set regfile_m7_pitch   2.7
set regfile_m7_offset  0.5

# Feed points of the drop analysis: one bump of each rail every 40 um
# in both directions. A bump's pad is 16 um across and joins every M9
# strap of its net that runs under it: the feed points tile those
# straps over the pad's height. With one point of the strap's width a
# bump (top sign-off on run 28), the grid next to the west edge's
# register files read up to 25 mV of drop.
set bump_pitch         40.0
set bump_pad           16.0

# ==================================================================
# Taps
# ==================================================================

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

# ==================================================================
# Scan
# ==================================================================

# Chains 0 to 3 run through the partitions in the RTL. The top's own
# flops form chain 4 on core_clk and chain 5 on rx_clk, and no chain
# may end on a synchronizer's first stage.
set scan_chains        {core_clk 1 rx_clk 1}
set scan_first_chain   4
set scan_column        10.0
set scan_not_last      {first_stage}

# ==================================================================
# Clock
# ==================================================================

# LVT tree on M5 wires. The register files are clocked ahead of the
# registers that drive them, like the partition's SRAMs, and the tree
# builder balances the partitions by their views' insertion delay.
set clock_rc_layer          M5
set clock_root_buffer       BUFx12_ASAP7_75t_L
set clock_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size      20
set clock_cluster_diameter  40
set early_masters           {fakeregfile_128x64}
set early_clock_pins        {wclk rclk}
set macro_clock_lead        60.0
set macro_clock_wire_cost   0.5
set macro_clock_buffer      BUFx4_ASAP7_75t_L
set macro_buffer_delay      25.0
set macro_per_tap           2

# Own trunk along the south edge (clock_trunk.tcl): from the port to
# the middle of the south edge, then a branch to the partitions' clock
# pins and a branch through a delay chain to nine taps, each with a
# tree of its own
set clock_trunk_script      clock_trunk.tcl
set clock_trunk_port        core_clk
set clock_trunk_other_ports {rx_clk}
set clock_trunk_buffer      BUFx12_ASAP7_75t_L
set clock_trunk_y           10.8
set clock_trunk_step        90.0
set clock_trunk_delay       10

# Leaf padding after the tree (clock_balance.tcl): early leaves get
# buffers up to the 95th percentile of the leaves' means. The
# partition's port registers are clocked 425 ps after its clock pin at
# the slow corner (run 7's tree, placement parasitics). The last pad
# buffer drives a whole leaf: a BUFx4 left 80 ps of slew at 20 sinks
# once routed (run 12), against 60 ps.
set clock_balance_script    clock_balance.tcl
set clock_balance_percentile 95
set clock_balance_buffer    BUFx8_ASAP7_75t_L
set clock_balance_tolerance 10.0
set clock_balance_rounds    30
set block_port_latency      425.0
set hold_margin             10.0
set scan_hold_pass          1
set scan_hold_buffer        BUFx2_ASAP7_75t_L
set scan_hold_step          15.0
set clock_hold_repair       1

# The top's tree spans the die, and neighbours on the spine's chains
# sit on branches up to 260 ps apart at the fast corner. Hold repair
# stopped at its default limit, 20% of the instances (5,430 buffers).
set hold_buffer_percent     100

# Leaves spanning the die get buffers on wires longer than this: run
# 29's leaf of the third channel's spine registers reached down to the
# south edge's reset registers (reset_iteration_n[3], reset_output_n)
# and read 61.4 ps of slew at the typical corner (sign-off on run 29),
# against 60 ps. At 100 um (run 31) a leaf of 104 um at the west edge
# read 68.8 ps at 9 pins; 60 um is the partition's limit.
set clock_max_wire_length   60

# Pads stand outside the framer bands (clock_balance.tcl): run 31's
# detailed router left its 4 markers, M6 shorts against the bands'
# blockage, on pads' nets whose pads stood in a band
set clock_pad_band_layer    M6

# ==================================================================
# Routing
# ==================================================================

# Global routing keeps a quarter of each layer free, as the platform
# does, and 0.45 of M2 where the pins are dense, like the partition
set route_adjustment        0.25
set route_layer_adjustments {M2 0.45}
set route_congestion_iterations 30
set route_iterations        64
set fill_cells              {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ==================================================================
# Congestion
# ==================================================================

# Global routing's adjustments, as those that placement reads
set global_route_adjustment        0.25
set global_route_layer_adjustments {M2 0.45}
set global_route_iterations        30
# Repairs follow the route incrementally, as in the partition. Runs 6
# to 18 repaired on placement parasitics and routed again, since an
# earlier incremental repair had stopped on buffers over the partitions
# (GRT-0183); runs 20 and 21 repaired incrementally without it
set global_route_incremental       1
# The tree's root nets lose the tree builder's non-default rule (double
# spacing) before global routing. Runs 26 and 28 each left 6 markers
# after 10 detailed passes, all on the root nets of the output stage's
# gated clocks at the east edge: M6 wires in a framer band's blockage
# and M5 spacing to the grid's straps near (705, 100) um.
set route_clock_ndr_off            1
# Guides that change layer between M5 and M7 inside a framer band are
# moved out of it after the last route (band_guides.tcl): run 36 left
# 3 M6 shorts where such guides led the detailed router into a band
set route_band_script              band_guides.tcl
# Nets that span a partition from side to side are left out of the
# global route's first slew repair (global_route.tcl): run 49's first
# global route stopped in its reroute on one of them (GRT-0183)
set route_spanning_dont_touch      1

# ==================================================================
# Detailed
# ==================================================================

# The first detailed-routing stage stops after this many passes and
# writes its database. At six threads run 9's passes read 6,183, 1,417,
# 1,048 and 196 violations (38, 45, 21 and 15 minutes), then 137, 33
# and 15, and 11 from the tenth pass on, at 10 to 12 minutes a pass.
# Its last violations are for an ECO on the routed database.
set detail_route_passes     10

# ==================================================================
# ECO
# ==================================================================

# Timing repair on the routed and filled database (eco.tcl): rounds,
# margins in ps, and the detailed router's passes in each round. With
# no rounds the stage passes the database on.
#
# The top's round makes threshold-voltage swaps alone (vt_swap), whose
# twins share one layout, so that every wire stands and nothing is
# routed again. It takes up setup that the routed partition's views
# move after the top was routed on the partition's earlier views, such
# as the delay of a hold buffer that the partition's own round puts
# behind a scan input. It adds no hold buffer and no slew cell: the
# top's hold and slew are repaired to their margins at global route
# (Repair), since a round that adds cells must route every net of the
# top again (the detailed router, run over the standing wiring of the
# untouched nets, reads hundreds of thousands of violations on it).
set eco_rounds              1
set eco_setup_moves         vt_swap
set eco_setup_margin        10
set eco_hold_pass           0
set eco_hold_repair         0
set eco_hold_margin         10
set eco_repair_design       0
set eco_reroute_all         0
set eco_lock_placement      1
set eco_route_passes        8

# ==================================================================
# Repair
# ==================================================================

# Hold is repaired again at global route. Run 6 stopped in that repair
# with a tree whose leaves spread over 650 ps; the leaf padding after the
# tree (Clock) brings them within 90 ps.
set route_hold_repair       1
# Slew is repaired to 60% of the limit: run 29's router estimate read
# 250, 225 and 247 ps at staged_value[16]/D, place1814/A and
# staged_value[7]/D (M2 wires of 60 to 124 um), under the 80% that a
# margin of 20 repairs; extracted they read 392, 334 and 321 ps against
# 320 ps (1.30 to 1.57 times the estimate). With the response stage
# moved east, a trial on run 48's views read 180.5 ps at global route
# and 340.8 ps extracted (1.89 times) at the input of staged_value[15]'s
# inverter in the output stage, a 195 um wire from a BUFx3 round
# partition 3's south-east corner: half the limit now.
set repair_slew_margin      50
# Nets still over the limit once routed globally get a buffer at their
# sinks 30 um or more from the driver (slew_sinks.tcl): run 52's five
# output-queue data nets read up to 0.40 ns on the router's parasitics
# after every repair, from a BUFx24 170 um away on M2 and M3
set route_slew_sink_buffer  BUFx8_ASAP7_75t_L
set route_slew_sink_reach   30
# The tool's repair stopped short of the margin at run 28's global route
# (RSZ-0064; hold -14.3 ps there, -12.5 ps once extracted, most of it
# along the counters' scan chain): what it leaves gets buffers in one
# pass (hold_pass.tcl), as in the partition
set route_hold_pass         1
# Paths from input ports take a larger margin. Run 29's pass left each
# at 10 ps on the router's parasitics; extracted, core_rst_n's removal
# at its synchronizer read -5.3 ps and scan_in[1..3] into partition 0
# -11.5 to -14.8 ps (wire delays 5 to 11 ps shorter than estimated, and
# capture clocks up to 6 ps later)
set port_hold_margin        35
# Paths that start at a partition's output or end at a macro's pin take
# a larger margin too: run 31 read each at +10 ps or more at global
# route and at -4.6 to -0.4 ps extracted at 10 endpoints (partition 1's
# counter outputs into the counters' hold registers, the receive FIFO's
# input registers into its register file). Flat timing of run 47 with
# run 46 read the partitions' outputs into the spine registers 24 ps
# (fast) and 42.6 ps (slow) worse than the views at a 30 ps margin, so
# the margin covers that too.
set block_hold_margin       80
# A path from a partition's output takes this margin on top of that
# output's gap between its latest and earliest arrival in the partition
# (flow/views.tcl), since the view's one arc is the latest. Run 49 met
# 80 ps on the views at out_data[62] of partition 1, whose gap is
# 130.1 ps at FF, and flat timing read that path at -22.5 ps.
set block_output_hold_margin 30

# The leaves are padded again on the routed clock nets at global route,
# and setup and hold repaired on its parasitics (global_route.tcl): run
# 15 read setup +5.2 ps and hold -127.5 ps there before repair, and
# -72.7 ps and -17.2 ps after the repairs on placement estimates
set route_balance_script    clock_balance.tcl

# ==================================================================
# Placement
# ==================================================================

# Units held by fences to the zones of the floorplan. The partitions'
# reset copies and the spine are left to the placer.
set unit_zones {
  u_rx_fifo          west
  u_rx_reset         west
  u_core_reset       west
  u_ingress          west
  u_config           west
  u_counters         south
  u_output           east
  u_core_reset_east  east
}

# Each partition's reset register stands on the south edge, under the
# partition's reset pin. Left to the placer, three of them sat in the
# channels, 93 um above the partitions' south edge, and the reset's
# buffer chain ran from one channel to the next across partition 2 on
# M6, which its abstract closes there (273 gcells of overflow, first
# global route of the top on run 14's views).
# The top's own register stage on the read responses stands on the
# south edge between the configuration handler and the output stage, so
# that the 660 um crossing takes two cycles. Left to the placer, in run
# 9, it sat beside the output stage, and the crossing from the
# configuration handler read -599 ps at the first global route.
set middle_width       60.0

# It stands 120 um east of the middle, since the output stage's side is
# the harder half. Run 49 had it at the middle (x = 335 um): the
# configuration handler into the stage kept +363 ps, the stage into the
# output queue's clock gate enables and the drop counter missed by up to
# 47.2 ps, since the gates take their clock about 300 ps ahead of their
# registers. Both halves cost about 1.3 ps a um there.
set middle_offset      120.0
set pattern_zones {
  staged_*           middle
  reset_iteration_n* south
}

set signal_layers      M2-M7
set clock_layers       M4-M7

# The output stage packs at the target density, beside its clock gates,
# and takes its tree, leaf pads and scan hold buffers on top. At 0.60,
# run 52's stage filled 0.63 of the 10 x 20 um tile at (710, 120) um
# after placement, 0.85 after the tree and 0.92 at global route, with
# its rows full at x = 709 to 712 um, where the router left 12 markers
# after 10 passes, among them 3 shorts to VDD. A placement trial at
# 0.45 read 0.45 in that tile, and the east zone has room.
set place_density      0.45

# The configuration responses cross the die to the output queue in one
# cycle. Repair to zero left them 29 ps short, so it aims 40 ps past.
set setup_margin       40
