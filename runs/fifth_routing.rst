.. ------------------------------------------------------------------
.. fifth_routing.rst  the top's clock on routed nets, run 19, flat timing
.. ------------------------------------------------------------------

==============================================================
The top's clock on routed nets, the grid run and flat timing
==============================================================

1. The top's leaves padded on the routed clock (runs 20 and 21)
===============================================================

Runs 15 to 18 left setup at -72 ps in the top's counters: the tree was
padded on placement estimates, and once routed the leaves moved by up
to 286 ps against each other (``fourth_routing.rst``, section 2).
Runs 20 and 21 are the top from synthesis to global route on run 14's
routed views, in ``build/toptrial3``, with six threads.

The global-route stage now pads the leaves a second time, on the
router's own parasitics, before setup and hold repair (commit dbb92a0,
``flow/global_route.tcl`` and ``flow/clock_balance.tcl``), and its
repairs follow the route incrementally, as the partition's do. Three
tries of that stage on run 20's tree stopped before it ran:

- a second full global route after ``repair_design`` in the same
  session left routes that miss moved pins: 1,001 warnings of
  ``EST-0026 Missing route to pin``, then ``RSZ-0074 Failed to build
  tree from global routes`` in the last slew repair. The old stage
  routed twice too, so the top's global-route figures of runs 6 to 18
  were read on such routes;
- the router's parasitics cannot be read within an incremental
  session, after ``detailed_placement`` or after ``insert_buffer``
  (``EST-0005 Run global_route before estimating parasitics``); the
  stage now closes the session for the padding and routes each round
  of pads on its own;
- ``global_route -end_incremental`` stopped on congestion (``GRT-0116``)
  without ``-allow_congestion``, which the stage now passes, as the
  full route always did.

Run 20's first global route had 287 gcells of overflow, 273 of them on
M6 and all from one net: the reset's buffer chain ran at y = 117 um
from the channel east of partition 2 to the channel west of it, across
the partition, where its abstract closes M6. Three of the four
partitions' reset registers sat in the channels, 93 um above the
partitions' south edge, while each partition's reset pin is on that
edge (``core_rst_n`` at x = 90.2 um of the partition). The registers
are now fenced to the south zone during global placement (run 21), and
the first route has no overflow.

=============================== ============== ==============
Figure (slow setup, fast hold)  Run 20         Run 21
=============================== ============== ==============
After the tree: setup, TNS      -65.2, -65.2   -66.5, -66.5
After the tree: hold            +9.2           +9.1
Leaf pads after the tree        598 (8 rounds) 612 (9 rounds)
Hold buffers after the tree     2,514          2,071
Global route before repair      -55.3 / -119.8 -68.9 / -80.7
Overflow, first route           287           0
Leaves (core_clk) before pads   979.8-1046.5   975.2-1037.7
Pads on routed clock            225 (2 rounds) 230 (2 rounds)
Leaves (core_clk) after pads    1022.5-1047.4  1012.7-1037.7
Hold buffers at global route    172            202
Global route: setup, TNS        -62.6, -62.6   -65.5, -65.5
Global route: hold              +10.0          +9.9
Cells after the tree (no taps)  16,205         15,785
=============================== ============== ==============

Leaf means are in ps at the slow corner on global-route parasitics.
Against run 15 (run 10's views, padded on placement estimates only),
setup went from -72.7 ps (TNS -561 ps) in the counters to one
endpoint, hold from -17.2 ps to +9.9 ps, and the hold buffers at
global route from 1,589 to 202. Runs 20 and 21 ran with the flow of
commit dbb92a0 before it was committed; run 20 had no south fence for
the reset registers.

2. The scan input of partition 0 at the top
===========================================

The one setup miss of run 21 is the top's ``scan_in[0]`` into
``u_iteration0/scan_in[0]``, in the functional mode. A probe on run
21's global route (slow corner) read the partitions' inputs:

.. code-block:: text

   u_iteration0/scan_in[0] (fec_iteration) 1436.74 1507.62  -70.88 (VIOLATED)
   u_iteration3/cfg_decode_enable          1630.60 1564.05   66.56 (MET)
   u_iteration0/scan_in[1] (fec_iteration) 1608.95 1517.80   91.16 (MET)
   u_iteration0/scan_in[2] (fec_iteration) 1630.65 1517.71  112.94 (MET)
   u_iteration0/scan_in[3] (fec_iteration) 1643.46 1518.96  124.50 (MET)

The top's part of the path is its input buffer (23 ps). Inside run 14,
chain 0 begins at ``stream/stage1_data[118]`` at (19, 267) um, 343 um
from its ``scan_in[0]`` pin at (95, 0) um, through three repeaters
(230 ps), and that flop sits on a gated branch 85 ps ahead of the
partition's mean arrival; the partition's own slack there is +51.9 ps
without the derate. The top's input budget is half the period from the
mean arrival, like the partition's, so the top's tree to the partition
pin, derated, and its buffer leave the pin 70 ps short. The other
chains begin near their pins and pass. The partitions' outputs into the
top's registers keep 78 ps of setup and 4.2 ps of hold at worst.

On the branch ``scan-chain-start`` (commit 7b43f9b) each chain begins
at its end nearer its scan_in pin. The partition's global placement
with it (``build/parttrial``, three threads) begins chain 0 at
``write/queue/mask[2][9]``, (50, 97) um, 142 um from its pin, and ends
it 355 um from its scan_out pin, where the top's paths from one
partition's scan output to the next keep over 200 ps; chains 1 and 3
turned too, and ``make check-floorplan`` passed on that placement. It
needs another partition run; run 19 has the old order.

3. Flat timing of run 12's top with run 14's partition
======================================================

``scripts/flat_timing.py --threads 2 --out build/own/flat_run14`` timed
run 12's routed top (built with run 9's after-tree views) with four
copies of run 14's netlist and SPEF:

.. code-block:: text

   Mode   Corner Setup WNS ps  Hold WNS ps
   func   slow         -109.1       -107.9
   func   fast          123.8        -62.5
   shift  slow          522.9       -171.4
   shift  fast          702.4        -99.1
   flat_timing: FAIL, 5 findings

Setup is run 12's own counter path (-109.1 ps, as its flow read). The
functional hold miss runs from partition 0's port register
``departure/next_word[67]`` (clock at 786.3 ps) into the spine register
``u_spine0/out_data[67]`` (1,008.2 ps): run 12's tree put the partition
pins for run 9's views, and run 14's partition clocks its port
registers earlier. The shift misses are the reset synchronizers'
removal checks, which the flow hid until commit 797cd7c (at the fast
corner ``u_core_reset/stages[1]`` -99.1 ps and ``u_rx_reset/stages[0]``
-51.4 ps). None of this layout is current; the top is to be routed
again on the final partition's views.

4. Runs 19 and 22 lost with the build folder
============================================

Run 19 (the partition from synthesis on the branch ``partition-grid``,
commit 66582e4 for its global route) reached global route with setup
+10.1 ps (TNS 0) and hold -10.3 ps at the fast corner, with no
overflow and M5 and M6 at 29.7% and 27.1% of their capacity. Its
detailed route on eight threads counted 28,758 violations after the
first pass (39 minutes), 6,898 after the second and 5,895 after the
third (run 14: 24,293, 4,735 and 3,909). Run 22 (the branch
``partition-next``, commit 347e8e1: run 19's flow with each scan chain
begun at its end nearer its scan input, a hold pass and port-register
padding at global route and a slew margin) was repairing hold after
its tree, with a mean clock arrival of 422.4 ps.

The machine was shut down during run 19's detailed route, and the
build folder, which lives outside the repository, was lost with every
database, report and view of runs 12 to 22. The figures above are the
ones read from the logs while the runs went on; nothing else of them
remains. The branches were fast-forwarded into the main line at commit
347e8e1, and the partition's flow was started again from synthesis:
run 23 is run 22 repeated on that commit, and run 24 is run 19
repeated on commit 66582e4 through global route, side by side, so that
the better of the two goes on to detailed route.

5. Runs 23 and 24: the partition from synthesis again
=====================================================

Both runs started from synthesis at 09:25 beside each other, with the
flow's pinned thread counts (three, four for the tree, eight for
routing). Run 24 (commit 66582e4) gave run 19's figures at placement,
after the tree and at global route, to the tenth of a picosecond, and
stopped there as its target asked.

Run 23 (commit 347e8e1) went on to its views. Its stages, from the
flow's logs in ``build/fec_iteration/logs``:

=============================== ==============================
Stage                           Run 23
=============================== ==============================
Placement, ideal clocks         +29.4 ps, TNS 0, hold +10.9 ps
Tree, placement parasitics      -40.1 ps, TNS -8.8 ns, hold +8.9 ps
Mean register clock arrival     422.4 ps (8,750 clock pins)
Hold buffers after the tree     11,598 (7,704 on scan inputs)
Tree stage time                 1 h 46 min, mostly hold repair
Global route before repair      -49.2 ps, TNS -11.1 ns, hold -4.5 ps
Port-register leaves padded     60 pads on 37 of 731 leaves (3 rounds)
Hold pass at global route       555 buffers on 546 endpoints
Global route after repair       -15.9 ps, TNS -0.56 ns, hold -18.9 ps
Overflow                        0 (32.4% of capacity used)
Detailed route, 8 passes        29,598, 7,108, 6,023, 279, 42, 18,
                                18, 17 violations; 1 h 25 min,
                                peak 33.9 GB
Markers left                    16 M4 spacing, 1 M4 short, each
                                between an SRAM and one of its
                                read-data nets
Extracted, final                -82.9 ps, TNS -50.3 ns, hold -14.1 ps
                                (TNS -23.6 ps)
Cells, area                     77,552 routed; 24,750 um2, 52%
=============================== ==============================

Before global route, run 23 differs from run 19 only in where each
scan chain begins. Its tree reads -40.1 ps (TNS -8.8 ns) against run
19's -25.8 ps (TNS -2.7 ns) on the same grid, and its placement
+29.4 ps against +31.8 ps. The hold pass at global route took 555
buffers in one pass but left -18.9 ps on the router's parasitics,
against -10.3 ps in run 19 without it. The worst hold path after
global route and once extracted (-14.1 ps) is the same one, from
``stream/stage2_data[94]`` into ``ring/gen_macro[1].flip_select``,
an SRAM's scan-flop select; why the pass left it was not looked into.

Setup fell from -15.9 ps at global route to -82.9 ps once extracted.
The worst path (``build/fec_iteration/reports/6_final_setup.rpt``)
runs from ``stream/accumulate_low_select[8]`` through the buffer tree of
the lane selects into ``bank/hold[12][27]``: the launch leaf arrives at
471.5 ps and the capture leaf at 328.9 ps, 142.6 ps of skew against the
path, and the select net's last buffer drives 31 loads in 123.5 ps.
Global route's worst path already had a capture leaf at 320.9 ps
(``write/queue``); the padding of this run pads only the port
registers' leaves, and the core leaves spread from 357.9 to 548.8 ps
on the routed clock. The next partition run needs the core leaves that
capture the syndrome bank's and the write queue's paths brought toward
the mean, or the lane selects split per lane group; neither is in
this run.

The router's markers are those of runs 10 and 14, one more: every one
is on M4 between an SRAM and a net of ``ring/macro_read``.

6. Partition sign-off run 5 (run 23)
====================================

``signoff run signoff/fec_iteration.toml -j 8 --record`` on run 23's
GDS and views (commit 74c5d06 with its pending rows), beside the top's
first stages, took 31 minutes:

.. code-block:: text

   FAIL  ir           2 of 3 items passed
         fail pending/drop/*: nothing fails under the pending row
         fec_iteration:ir:drop/*: remove the row
   OPEN  slack        28 of 36 items passed
   OPEN  clocks       6 of 10 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  routing      4 of 6 items passed
   SIGNOFF FAIL fec_iteration (not signed off): 22 passed; failed: ir;
   open: routing, slack, clocks, electrical

The denser grid closes the static drop: 0.37% on VDD (2.62 mV worst)
against 0.5%, where run 14 read 1.42%. The only failure is the pending
row that this closes, now removed. The open items, now in the pending
rows: setup -82.9 ps (2,153 of 19,028 endpoints, TNS -50.3 ns); output
setup -22.6 ps at ``out_data[90]``; hold -14.1 ps at the fast corner
(66 endpoints) and -3.9 ps at the slow corner at ``in_valid``; clock
slew 115.5 ps at 2 pins; port-register skew 69.4 ps at 1 of 290 port
registers (run 14: 128 of 290), a late one; signal slew 0.525 ns at
17 pins (run 14: 53); the 17 M4 markers. The run was not repeated
with the row removed.

7. The top on run 23's views (run 26)
=====================================

``make build/fec_decoder/5_1_route.odb`` (commit 74c5d06) built the
top from synthesis on run 23's routed views in 12 minutes, beside the
partition's sign-off run:

.. code-block:: text

   Timing: setup WNS 123.0 ps, TNS 0.0 ps, hold WNS 12.3 ps (ideal clocks)
   Clock: 632 leaf pads in 9 rounds
   Clock: 4 cells added by setup repair, 2419 hold buffers
   Timing: setup WNS 51.6 ps, TNS 0.0 ps (slow), hold WNS 9.1 ps (fast)
   Route: before repair, setup WNS 20.1 ps, TNS 0.0 ps (slow), hold WNS -86.3 ps (fast)
   Clock: 227 leaf pads in 2 rounds
   Route: after padding on routed clocks, setup WNS -15.2 ps, TNS -100.0 ps (slow), hold WNS -67.9 ps (fast)
   Route: 266 hold buffers at global route
   Timing: setup WNS 42.3 ps, TNS 0.0 ps (slow), hold WNS 4.4 ps (fast)

Global route has no overflow. The miss of runs 20 and 21 at the scan
input into partition 0 is gone with the chains' new start. Its
detailed route (ten threads, started at 14:42 beside the partition's
sign-off run) left 7 markers after 10 passes in 57 minutes (peak
14.8 GB): 5 metal spacing, 1 short and 1 cut spacing, on M3 to M6 at
about (705-708, 100-105) um near the east end of the clock trunk and
one at (202.5, 146.4) um. Extracted (``6_final``), the top reads setup
+64.1 ps (TNS 0) and hold -28.2 ps (TNS -117.4 ps) at the fast corner;
the first path of its hold report is ``core_rst_n`` into
``u_core_reset/stages[1]`` (-14.0 ps). The worst hold path was not
read, no ECO round ran (the ECO is off), and no GDS or sign-off run of
the top was made in this session.
