.. ------------------------------------------------------------------
.. tenth_routing.rst  partition runs 43 and 44: a lower, tighter tree
.. ------------------------------------------------------------------

======================================================================
The partition on cloned clock gates, chains stitched by leaf
======================================================================

The build folder survived since the last session. Run 27's files were
copied to ``/var/cache/spurrite-fec/run27`` before the partition was
built again from synthesis.

1. Changes
==========

Four changes went into the partition, each from a reading of run 27.

* Lane selects and rotation amounts (commit 3a828d5). Sign-off's worst
  start points on run 27 were ``accumulate_high_select`` (-70.1 ps),
  ``accumulate_low_select`` (-47.4 ps) and the two rotation amounts
  (-30.5 and -22.4 ps), each register driving 64 gates across the
  assembly. Each is now registered once for each group of eight lanes
  (``ASSEMBLY_GROUPS``), and a copy drives only its group's row-select
  and rotation gates. The accumulate stays one cycle from the
  registered SRAM read. Yosys merges identical flops, so the synthesis
  script sets keep on the copies' cells; the netlist holds all 256 of
  them (80 + 80 select, 48 + 48 rotation flops). Synthesis gives 65,356
  cells (8,689.1 um2 of cells, 20 macros), and the floorplan's 48%
  utilization an outline of 156.06 by 309.96 um (48,372 um2; run 27:
  155.63 by 309.42 um, 48,154 um2) against the 49,000 um2 goal. Benches, coverage and
  mutants pass at both levels
  (``signoff run ... --only lock,design,bench,coverage,mutants``).
* Clock gates (commit 6fa81e7). On run 27's tree the bank's single
  clock gate drove 1,984 sum registers and took 250 ps below it, and
  the tree builder delayed every other leaf to match (delay buffers of
  about 30 ps each, three on a typical path). A gate with more than 64
  sinks is now cloned before the tree is built (``flow/clock_gates.tcl``),
  its sinks split by location into groups of at most 64 and each clone
  placed at its group's centre. No leaf is padded after the tree any
  more; the global-route stage still pads to the mean on the routed
  clock. Trial trees on run 27's placement (``scripts/clock_probe.tcl``,
  no repair, slow corner, placement parasitics):

  ================================= ========= ============= ===========
  Tree                              Mean ps   5% to 95% ps  Failing (TNS ns)
  ================================= ========= ============= ===========
  Run 27's options, no pads         423.4     399.4-474.1   3,592 (-117.7)
  Run 27, 90th percentile pads      n/m       460.4-531.9   954 (-10.7)
  Gates cloned to 128 sinks         408.7     372.1-440.0   804 (-12.6)
  Gates cloned to 64 sinks          406.2     375.1-436.0   96 (-1.2)
  64, BUFx16f and a BUFx24 root     387.6     365.7-413.0   341 (-2.8)
  64, clusters of 30 in 50 um       404.2     377.3-438.2   138 (-1.3)
  ================================= ========= ============= ===========

  Failing counts exclude clock-gate enables (27 to 34 in every trial).
  The 64-sink clones were taken.
* SRAM rows (commit 6fa81e7). The lowest read pin of a macro lies
  0.048 um above its south edge, and the M4 blockage of the abutted
  macro below is wide metal that needs 0.072 um. Every one of run 27's
  16 M4 markers sat on such a seam (y = 140.304, 182.304, 224.304 and
  266.304 um), eight on mirrored macros and eight on unmirrored ones;
  every macro pin is on the M4 track grid in both orientations. The
  rows now stand one M4 track apart. A routing test of two stacked
  macros in each orientation gave 2 markers abutted and 0 apart.
* Scan order (run 44 only). The chains are stitched by location after
  global placement, so on run 27's tree neighbours sat on leaves up to
  73 ps apart and the scan inputs took 8,519 hold buffers. Once the
  tree is built, ``flow/scan_reorder.tcl`` stitches each chain again
  leaf by leaf, with each next leaf chosen by its expected hold miss
  (from the arrivals and the last clock net both leaves share) plus
  0.1 ps per um. Chains keep their flops, ports and lengths. On run
  27's tree the scan hold pass would put 310 buffers on 291 scan inputs
  against 8,519 on 5,465, for 5.1 mm more scan wire (half perimeter),
  and the scan shift simulation passed on the reordered database.

``flow/clock_report.tcl`` now writes the register insertion, skew and
the depth at which launch and capture part for the worst 100 paths
after each tree (``4_cts_tree.txt`` before repair, ``4_cts_clock.txt``
after). Read on run 27's tree database, it gives a mean of 497.0 ps
(477.6 to 558.9 ps) and a split at depth 2.2 on average, with 427.3 ps
of launch insertion below the split.

2. Runs 43 and 44 to global route
=================================

Run 43 is the partition from synthesis at commit 6fa81e7 without the
scan order; run 44 adds it, from the same placement. Placement read
setup +34.4 ps with ideal clocks (run 27: +29.4 ps). At 40 ps and 80 ps
more setup uncertainty, on placement parasitics, it reads -5.6 ps
(TNS -0.11 ns, 59 endpoints) and -45.6 ps (TNS -41.3 ns, 2,192
endpoints), against run 27's -10.6 ps (-0.44 ns, 148) and -50.6 ps
(-49.9 ns, 2,454).

.. code-block:: text

   Clock: 19 clock gates cloned, 58 clones of at most 64 sinks
   Clock: insertion mean 414.2 ps, min 368.5, max 474.0 ps                    (run 43, tree)
   Clock: Split: 100 worst paths, split depth mean 3.7 (min 3, max 4), launch insertion below the split mean 306.6 ps
   Clock: 6451 scan hold buffers on 4330 scan inputs                           (run 43)
   Clock: 17 cells added by setup repair, 8947 hold buffers                    (run 43)
   Timing: setup WNS -15.5 ps, TNS -46.3 ps (slow), hold WNS 9.1 ps (fast)    (run 43, tree)
   Route: 1186 hold buffers on 1138 endpoints in one pass                     (run 43)
   Timing: setup WNS 16.6 ps, TNS 0.0 ps (slow), hold WNS 4.2 ps (fast)       (run 43, global route)

   Scan: chains stitched by clock leaf, 7 buffers of the old links removed    (run 44)
   Clock: 213 scan hold buffers on 198 scan inputs                             (run 44)
   Clock: 18 cells added by setup repair, 1639 hold buffers                    (run 44)
   Timing: setup WNS -15.3 ps, TNS -465.0 ps (slow), hold WNS 8.6 ps (fast)   (run 44, tree)

The table compares the runs with run 27.

========================= ============ ============ ============
Figure                    Run 27       Run 43       Run 44
========================= ============ ============ ============
Register insertion, mean  497.0 ps     416.2 ps     416.2 ps
Split depth, worst 100    2.2          3.9          3.9
Leaf pads after the tree  1,439        0            0
Scan hold buffers (tree)  n/m          6,451        213
Hold buffers (tree)       n/m          8,947        1,639
Cells after the tree      n/m          74,995       67,681
Setup after the tree      -58.7 ps     -15.5 ps     -15.3 ps
Setup, global route       -23.4 ps     +16.6 ps     n/m
Hold, global route        -0.2 ps      +4.2 ps      n/m
========================= ============ ============ ============

Run 43's global route had no overflow (931,394 um of wire); its worst
setup path runs from a lane-select copy, ``stream/accumulate_high_select[29]``,
to ``bank/gen_lane[37].accumulator/sum[6]`` (+16.6 ps).

Run 44's global route read, before its repair, setup -49.1 ps (TNS
-4.27 ns) and hold -78.4 ps, against run 43's -32.2 ps (-0.57 ns) and
-6.1 ps. The stage's leaf pads on the routed clock (288 against 262)
left hold at -80.1 ps, and its setup repair of the worst path had not
ended after an hour, when the run was stopped to give the detailed
route of run 43 the machine. The hold miss was not read down; the
pads move leaves that the new chain order had paired by arrival, which
is the first suspect. Run 43 went on to the detailed route, and the
scan order stays in the flow for the next run, to be judged at global
route with its hold paths read.

3. Run 45: the top with the framer bands kept clear
====================================================

Run 36 left three M6 shorts in framer bands and one M6 spacing marker.
A region adjustment of 1.0 on M6 over each of the 13 bands changes
nothing: the M6 resources read 731,355 with and without it and the
written guides are byte-identical, since the bands' blockage already
takes their capacity. What remains are single-gcell layer changes
between M5 and M7 inside a band (348 boxes on a fresh route, 299 in run
36's database, 227 of them from a pin), which use no M6 capacity. The
three shorts are such stacks: ``clkpadnet_332637`` has its sink pin in
the gcell at (29.64, 173.85) um, inside the band from 168.888 to
176.888 um, and the router dropped M7 to M5 at y = 173.008 um with its
V5 and V6 pads in the blockage. Zeroing M7 in the bands as well left
308 boxes.

``flow/band_guides.tcl`` now edits the guides after the top's last
global route. Each M6 guide wholly inside a band moves to the nearest
gcell row clear of it, with an M5 guide up to that row, and an M7 guide
that starts and ends inside one band becomes an M5 guide. It reads the
bands from the same blockages that create them.

Run 45 is the top from run 36's tree database with that change (commit
8148ef4's flow), on run 27's views, run with the Makefile's environment
on 6 threads in a folder of its own (``/var/cache/spurrite-fec/bandtop``):

.. code-block:: text

   Route: M6 guides in the bands: 247 layer changes moved out, 52 dropped with their M7 stub, 0 left
   Route: 0 violations after 10 passes
   Final: setup WNS 9.6 ps, TNS 0.0 ps (slow), hold WNS 5.6 ps, TNS 0.0 ps (fast)

========================== ============ ============
Figure                     Run 36       Run 45
========================== ============ ============
Global-route overflow      0            0
Global route setup/hold    +17.4/+10.0  +17.4/+10.0
Detailed-route markers     4            0
Extracted setup/hold       +10.1/+5.6   +9.6/+5.6
Band check                 FAIL (3)     PASS
========================== ============ ============

The detailed route took 36 min 54 s on 6 threads and peaked at 12.2 GB.
The project's own check ``scripts/band_free.py`` derives the bands from
the settings, the placed partitions and the partition's abstract, and
reads the routed top's DEF over the whole die width. On run 36's DEF it
fails with exactly the three shorts the router reported
(``band_free: FAIL, 1622 of 1625 M6 tracks free in 13 bands across the
die``); on run 45's it passes with 1,625 of 1,625 tracks free. It also
fails on its planted fault (an M6 wire in band 0) and on a removed band
blockage, partitions moved 0.576 um, a via in a band and an unreadable
line. Run 45 was not signed off: the machine could not hold its
sign-off run beside the partition's detailed route. It is built on run
27's views, so the top is built again on the next partition.

4. Run 43 routed and extracted
==============================

Run 43's detailed route ran on 8 threads in its own folder
(``/var/cache/spurrite-fec/run43``) with the flow of commit 6fa81e7,
then fill and the final stage; the ECO round was left out, so its
clock pads, hold pass and slew pass did not run. The router's passes
read 27,512, 5,536, 4,737 and 150 violations, then 1 from the eighth
pass, in 1 h 43 min (peak about 31 GB). The files were then put in the
build folder for the partition's sign-off run.

.. code-block:: text

   Route: 1 violations after 8 passes
   Final: setup WNS -42.4 ps, TNS -589.7 ps (slow), hold WNS -1.6 ps, TNS -2.5 ps (fast)

The table compares it with run 27 at the same stage.

========================== ================= =================
Figure                     Run 27            Run 43
========================== ================= =================
Setup, extracted           -70.1 ps          -42.4 ps
Setup TNS                  -39,980 ps        -590 ps
Hold, extracted            -11.2 ps          -1.6 ps
Detailed-route markers     16 (M4)           1 (M6)
Routed wire                814,172 um        789,970 um
Cells (no fill or taps)    80,912            76,586
Outline                    48,154 um2        48,372 um2
========================== ================= =================

The worst setup path still starts at a lane-select copy and ends in
the bank, but its select net now has a fanout of 2; what is left is
skew. The launch clock arrives at 427.8 ps and the capture clock at
349.7 ps: the bank's sum registers sit under the clones of its clock
gate, whose subtrees are short, so they capture 78 ps before the stream
registers launch.

.. code-block:: text

                         427.8  427.8   clock network delay (propagated)
     2    2.6   44.7   75.4  503.1 ^ stream/accumulate_high_select[29]$_DFFE_PP_/QN
    27   37.7   68.7   74.9  998.8 v bank/gen_lane[37].accumulator/place7603/Y (BUFx6f_ASAP7_75t_L)
     5    8.3   45.3   92.6 1091.4 v bank/gen_lane[37].accumulator/place7602/Y (BUFx2_ASAP7_75t_L)
                               1257.0   data arrival time
                         349.7 1258.7   clock network delay (propagated)
                               -42.4   slack (VIOLATED)

The ECO round's skew pass pads exactly such capture leaves from the
extracted slack, and its hold and slew passes follow; it is the next
step on this database. The marker is an M6 spacing between
``ring/macro_read[383]`` and the band blockage at (128.10, 201.08) um,
0.19 um inside the band from 200.888 to 208.888 um. It is not the
top's kind: the band guide edit, run alone on run 43's global-route
database, finds no M6 guide wholly inside a band (``Route: M6 guides in
the bands: 0 layer changes moved out, 0 dropped with their M7 stub, 0
left``), so the wire lies in a gcell row that crosses the band's edge.
It is not read down further. ``runs/fec_iteration_routed.png`` is run
43.

5. Partition sign-off run 8, on run 43
======================================

Run 43's files were put in the build folder and
``signoff run signoff/fec_iteration.toml -j 8 --record`` ran alone on
the machine in 35 minutes:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 619 s
           fail pending/slew/*: nothing fails under the pending row fec_iteration:electrical:slew/*: remove the row
   OPEN  slack        33 of 36 items passed, 621 s
           fail setup/func/SS: -0.042375 ns (at least 0), stream/accumulate_high_select[29]$_DFFE_PP_/QN to bank/gen_lane[37].accumulator/sum[6]$_DFF_P_/D; 97 of 19534 endpoints miss, by 0.5897 ns in all
           fail hold/func/FF: -0.001612 ns (at least 0), stream/plan_next[39]$_SDFFE_PN0P_/QN to stream/stage2_low_word[7]$_DFFE_PP_/D; 2 of 19534 endpoints miss, by 0.002464 ns in all
   OPEN  routing      4 of 5 items passed, 2076 s
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: obstruction: and ring/macro_read[383] at 128.388 201.084 um
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL fec_iteration (not signed off): 25 passed; failed: electrical; open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

It fails only on the slew row, under which nothing fails any more: run
43 has no slew violator. The row is removed and the setup, hold and
routing rows are written again for run 43. Equivalence with the RTL,
the gate simulation, LVS, DRC, the drop and the clocks pass with the
register copies and gate clones in place. The outline goal of
49,000 um2 passes at 48,372 um2, and power reads 204.09 mW (run 27:
206.49 mW). ``runs/signoff.csv`` took the run's figures, the benches'
new busy-share figures among them; the top's row set does not have its
bench's new figures yet and takes them at its next sign-off run.
