.. ------------------------------------------------------------------
.. fourteenth_routing.rst  output-stage room, partition ECO round
.. ------------------------------------------------------------------

======================================================================
Output-stage room and the partition's ECO round: runs 53 to 55
======================================================================

Top run 52 left 13 detailed-routing markers, 3 of them shorts to VDD,
and 81 slew pins over the limit, and partition run 50 missed setup,
hold at one scan input and slew on the scan enable's buffer chain. The
causes were read from run 52's databases, fixed in the flow (commit
01fc1e0), and the partition took an ECO round on run 50. The RTL is
unchanged (commit c891197).

1. Causes in run 52
===================

Twelve of the markers lay at x = 709.9 to 711.5 um, y = 124.2 to
126.6 um, on M3, M4 and V4 beside the via stacks that join the M2 rails
to the M5 strap pair at x = 709.8 to 710.1 um. The output stage had
been placed at the target density of 0.60 and then took its clock tree,
leaf pads and scan hold buffers on top. Cell area over the 10 by 20 um
tile at x = 710 um, y = 120 um, from the stage databases:

============ ======= ========== =============
Stage        Run 52  Run 54     Added there
============ ======= ========== =============
Placement    0.64    0.46
Tree         0.85    0.61       clock buffers, scan hold buffers, leaf pads
Global route 0.92    0.64       leaf pads, hold buffers
============ ======= ========== =============

The rows at x = 709 to 712 um were full, and the router's last three
passes kept 13 markers. In the 20 by 50 um area around the tile, the
tree's stage added 60.4 um2 of scan hold buffers (BUFx2, about 830),
34 um2 of clock buffers and 34 um2 of leaf pads and loads to 487.5 um2
of placed cells. A global placement at 0.45 put 0.45 in
that tile and spread the stage over the east zone, which was nearly
empty east of x = 720 um.

The five slew nets (``u_output/queue[*][18]`` to ``[22]``, 16 D pins
each) were driven by BUFx24 cells that the last slew repair had put at
the south edge (x = 646 to 651 um, y = 22 um). The global router laid
each 170 um net on M2 and M3 (net11622: 55 um of M2 and 118 um of M3
in the final DEF, as its guides gave: 124.8 um of M3 and 64.4 um of
M2), and the stage's last electrical report already read 397.8 ps on
the router's parasitics (48 pins), against 439.7 ps extracted. The
repairs ran before that last route, on placement estimates, and nothing
read the report. The single remaining pin was the input of one of those
BUFx24 cells.

The south marker was ``scan_in[0]`` at x = 137.616 to 137.640 um, under
the VDD strap of the M5 pair at x = 137.400 to 137.712 um, whose end
reaches down to y = 0.472 um.

2. Fixes
========

Commit 01fc1e0:

* top placement density 0.45 in place of 0.60;
* south pins on M5 are placed on tracks at least 0.2 um clear of the
  strap pairs, which the pins stage computes from the grid settings;
* after the last global route, each net still over the slew limit on
  the router's parasitics gets one buffer (``flow/slew_sinks.tcl``): at
  the centre of its sinks where that lies more than 30 um from the
  driver, halfway to a single far sink or at a corner of the L where
  halfway lies in a partition, and at the driver otherwise. A trial on
  run 52's extracted database put the six buffers at the five queue
  nets' sinks and at (544.0, 22.5) um for the BUFx24's input;
* the partition's ECO round is on, with the tool's setup repair after
  the clock pads (below).

3. Top run 54, on run 50's views
================================

Built from commit 01fc1e0 on run 50's views while the partition's ECO
ran, with the detailed route on five threads:

.. code-block:: text

   Placement: 12634 cells, 204 SLVT (1.6%)
   Timing: setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 11.8 ps (ideal clocks)
   Timing: setup WNS 11.7 ps, TNS 0.0 ps (slow), hold WNS 9.6 ps (fast)
   Route: after padding on routed clocks, setup WNS 51.5 ps, TNS 0.0 ps (slow), hold WNS -60.5 ps (fast)
   Route: 0 nets over the slew limit, 0 buffers (0 at the sinks)
   Timing: setup WNS 9.3 ps, TNS 0.0 ps (slow), hold WNS 9.8 ps (fast)
   Route: 0 violations after 10 passes
   Final: setup WNS 14.9 ps, TNS 0.0 ps (slow), hold WNS 2.9 ps, TNS 0.0 ps (fast)

======================== ==================== ====================
Figure                   Run 52               Run 54
======================== ==================== ====================
Placement (ideal clocks) -6.2 / +12.0 ps      +4.2 / +11.8 ps
After the tree           -0.8 / +9.7 ps       +11.7 / +9.6 ps
Global route             +15.2 / +9.4 ps      +9.3 / +9.8 ps
Overflow                 0                    0
Detailed-route passes    6,440 ... 13 (10)    4,651, 497, 270, 10, 4, 4, 0 (7)
Final, extracted         +47.9 / +3.1 ps      +14.9 / +2.9 ps
Slew pins over 0.32 ns   81                   0
Design area              197,821 um2          197,867 um2
======================== ==================== ====================

The detailed route reached no violation in its seventh pass; the stage's
line prints its limit of ten passes. The flow's final electrical
report lists no violator. The global
route's slew pass found nothing to buffer: with the stage spread, the
last repair's nets read under the limit on the router's parasitics.

4. Partition run 53, one ECO round on run 50
=============================================

The partition's stage ``5_4_eco`` ran one round on run 50's routed
database (commit 01fc1e0 with the setup repair on, ten threads): clock
pads from the extracted slack, the tool's setup repair on every endpoint
under the 10 ps margin, hold buffers in one pass at a 10 ps margin, slew
buffers from the extracted parasitics, and every net routed again. A
first start was killed by the kernel's out-of-memory handler in its
detailed route (38 GB resident beside the top's run 54); the second ran
alone.

.. code-block:: text

   ECO: round 1, before: setup WNS -22.6 ps, TNS -621.6 ps (slow), hold WNS -11.2 ps, TNS -13.4 ps (fast)
   ECO: round 1, 24 clock pads on 24 register leaves and clock gates
   ECO: round 1, after the clock pads: setup WNS -9.1 ps, TNS -73.9 ps (slow), hold WNS -11.2 ps, TNS -60.3 ps (fast)
   [INFO RSZ-0051] Resized 33 instances: 0 up, 0 up match, 0 down, 33 VT
   ECO: round 1, 936 hold buffers on 935 endpoints in one pass
   ECO: round 1, 974 cells added, 3648 nets rerouted (2670 had wiring)
   ECO: round 1, after global route: setup WNS -13.6 ps, TNS -38.9 ps (slow), hold WNS -0.6 ps, TNS -0.6 ps (fast)
   ECO: round 1, 0 routing violations
   Final: setup WNS -68.0 ps, TNS -1158.7 ps (slow), hold WNS -0.7 ps, TNS -0.7 ps (fast)

The detailed route read 29,289, 6,894, 5,680, 228, 16, 3, 3 and 0
violations (about 1 h 50 min). The repairs were sized on run 50's
wiring, and the round's global route of the whole design, which takes
no repair after it, laid new wires: the worst path became
``stream/accumulate_high_select[35]`` into ``bank/hold[59][0]``
(launched at 435.3 ps, captured at 344.4 ps), and 74 pins stood over
the slew limit (up to 0.454 ns, 37 of them in the ring and 18 in the
decoder), where run 50 had 13 to 25 on the scan enable's chain.

======================== ==================== ====================
Figure                   Run 50               Run 53
======================== ==================== ====================
Setup, extracted         -22.6 ps             -68.0 ps
Setup TNS                -0.62 ns             -1.16 ns
Hold (flow report, FF)   -11.2 ps             -0.7 ps
Slew pins over 0.32 ns   25 (FF, sign-off)    74 (flow report)
Design area              24,864 um2           24,940 um2
======================== ==================== ====================

Run 53 is worse on setup and slew than run 50, so it was not signed off
and run 50 stands as the partition's layout; the round is off again in
the settings, with this outcome noted there. This was the layout's
first attempt on its partition misses, and they stay open.

5. Top sign-off on run 54, recorded
===================================

``signoff run signoff/fec_decoder.toml --record`` on run 54's final
database and GDS, with run 50's views and GDS for the partitions (the
partition's own sign-off run 12 on run 50 stands, recorded):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 1805 s
         fail pending/shorts: nothing fails under the pending row fec_decoder:lvs:shorts: remove the row
   FAIL  electrical   13 of 19 items passed, 2163 s
         fail pending/slew/func/SS: nothing fails under the pending row fec_decoder:electrical:slew/func/SS: remove the row
   PASS  slack        45 of 45 items passed, 2165 s
   PASS  clocks       16 of 16 items passed, 2687 s
   FAIL  drc          3 of 6 items passed, 3048 s
         fail pending/rule/M4.AUX.3: nothing fails under the pending row fec_decoder:drc:rule/M4.AUX.3: remove the row
   PASS  ir           2 of 2 items passed, 3141 s
   FAIL  routing      6 of 15 items passed, 3407 s
         fail pending/shorts: nothing fails under the pending row fec_decoder:routing:shorts: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
   N/A   record       41 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fec_decoder (not signed off): 24 passed; failed: routing, drc, lvs, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item is one of run 52's pending rows for routing, DRC, LVS
and slew, under which nothing fails any more; those rows are removed.
The levels check is open because the partition's own run is ``FAIL``.

========================== ====================== ======================
Figure                     Run 52                 Run 54
========================== ====================== ======================
Setup, worst (SS)          +32.8 ps               +11.3 ps
Hold, worst (FF)           +3.1 ps                +2.9 ps
Slew pins over 0.32 ns     81                     0 (worst 0.234 ns, SS)
Routing markers            13 (3 shorts)          0
DRC errors judged          5                      0
LVS shorts                 1                      0
Drop, VDD and VSS          0.79% and 1.04%        0.79% and 1.04%
Power                      848.48 mW              849.06 mW
Die area                   251,236 um2            251,236 um2
Checks passed              23                     24
========================== ====================== ======================

The worst setup path is ``scan_in[2]`` into ``u_iteration0/scan_in[2]``
(+11.3 ps at SS), the worst hold path a counter's scan input
(``u_counters/held_corrected[13]`` into ``held_corrected[28]``, +2.9 ps
at FF). ``make decoder-bumps`` on run 54's grid writes the same 5,254
VDD and 4,608 VSS feed points as on run 52's. ``make own-band-free`` on
run 54's DEF: ``band_free: PASS, 1625 of 1625 M6 tracks free in 13
bands across the die``.

6. Flat timing of run 54 with run 50
====================================

``scripts/flat_timing.py`` on run 54's top netlist and parasitics with
run 50's partition netlist and parasitics, one mode and corner at a
time (20 GB each, run one after another beside the scan shift):

.. code-block:: text

   func   slow          -22.6          9.6
   func   fast          179.9         -1.0
   shift  slow          539.9         20.9
   shift  fast          712.4          0.1

The functional misses are the partition's own: the skew into
``bank/gen_lane[36].accumulator/sum[12]`` (-22.6 ps in partitions 0,
1 and 2 alike) and ``ring/gen_macro[3].flip_select`` into
``ring/gen_macro[3].address[2]`` inside partition 2 (-1.0 ps), the
worst paths of their corners (setup TNS -2.49 ns over the four
partitions, hold TNS -3.9 ps); the report lists only the worst few
endpoints of each clock, so the other failing endpoints were not read
one by one. The shift mode, not run on run 52, meets both corners.
