.. ------------------------------------------------------------------
.. partition_clock_tree.rst  first clock trees and global routes of the partition
.. ------------------------------------------------------------------

=========================================
First clock trees and global routes
=========================================

1. Runs
=======

The partition was taken from its placed database through the new
clock tree stage (``flow/cts.tcl``) twice, and the first result through
a trial global route. The first pass used the placed database of run 4
(commit 764bc5b, RTL of 9d85147). The second pass re-placed the
partition with the two fixes of section 4 (run 5). Both read the slow
and fast corners in one session, with the SDC sourced again after the
tree so that port budgets count from the mean clock arrival.

2. Clock tree
=============

The tree is LVT (BUFx4, BUFx8 and BUFx12, root BUFx12) with clock wires
estimated on M5. The twenty SRAMs are taken off the clock net before
the tree is built, and afterwards each gets a BUFx4 of its own beside
its clock pin, fed from the tree net whose rising arrival is nearest to
the mean register arrival less 60 ps and less one buffer delay, with
0.5 ps per um of distance added to the choice and at most two SRAMs on
one tree net (``4_cts_macro_clocks.txt``).

Three faults of the script were found on the way and fixed:

* The arrival read at a clock pin was the worst of both edges, so the
  falling edge (half a period later) gave a mean arrival of 894 ps. The
  script now reads the rising arrival.
* The walk from a tree buffer to its source stopped at delay and repair
  buffers, so no tree net qualified and every SRAM stayed on the root.
  It now walks through any buffer.
* Hung directly on the tree, eight SRAMs and up to 108 um of wire slowed
  one branch by 190 ps (153 ps in one BUFx12), and every register below
  it launched late. Each SRAM now has a buffer of its own.

.. code-block:: text

   Clock: 8752 register clock pins, mean arrival 411.2 ps      (first pass)
   Clock: 4 cells added by setup repair, 5175 hold buffers
   Timing: setup WNS -92.4 ps, TNS -16244.5 ps (slow), hold WNS 7.9 ps (fast)

3. Timing after the tree
========================

The register clock arrivals spread from 395 to 539 ps (5% to 95%: 417
to 501 ps) at the slow corner. Against the placed partition's +1.1 ps
with ideal clocks, 2,671 endpoints failed. The worst are the enables of
the clock gates in the write-back unit and the ring, whose logic cones
run from the stream registers through the write queue (13 to 20
levels, about 820 ps). A gate sits above its own subtree, so its clock
arrives 40 to 180 ps before the registers that launch its enable.

"n/m" marks a figure that was not read out.

==================================== ========== ================ ==============
Endpoint                             Slack ps   Gate clock ps    Launch ps
==================================== ========== ================ ==============
``write/_3927_/ENA``                 -209.9     234              462
``write/queue/_4224_/ENA``           -136.4     370              442
``ring/_12966_/ENA``                 -121.9     n/m              n/m
``write/rmw_mask[0][51]/D``          -95.9      (register)       462
==================================== ========== ================ ==============

Repair of every endpoint (the sequence of the placement stages) ran for
over 20 minutes without a second progress line and was stopped. Repair
of the worst path alone, without gate cloning, took WNS from -209 to
-78 ps and TNS from -103 to -19 ns in 7 minutes, and is what the stage
now runs.

4. First global route
=====================

The trial global route of the first pass overflowed, and its extra
passes took about three minutes each. With the adjustments lowered to
0.15 (0.30 on M2) the overflow was:

.. code-block:: text

   Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
   M3      1277644    1007957   78.89%       0 / 31 / 347124
   M5      1149049     668697   58.20%       1 / 14 / 112161
   Total   4814010    2313847   48.06%      21 / 48 / 481438

Nine tenths of it was vertical, in the central band between the macro
columns, over the syndrome bank. Two causes were found:

* The scan stitching sorted each 10 um column by x before height, so a
  chain walked each column up and down many times: 337 mm of scan wire,
  mostly vertical, against 1,484 mm of routed wire in all. Sorted by
  height within each column, the re-placed partition has 28.3 mm of
  scan wire (mean hop 3.2 um, 3 hops over 50 um).
* Global placement was timing-driven only, at a target density of 0.60.
  It is now routability-driven, with the router's layer adjustments set
  before it.

Run 5 also aims the placement repair 30 ps past zero, for the tree's
skew. It placed 63,351 cells with setup WNS +16.7 ps and hold WNS
-6.5 ps (ideal clocks), 526 SLVT (0.8%).

The trial global route of run 5's tree, with no extra passes, left
8,347 overflows (481,438 before), in the west column pair near the
top of the macro rows. The stage's own global route removed them all
in 14 minutes.

5. Run 5 after the tree
=======================

With the chains walked column by column, 5,412 endpoints failed hold
after the tree, mostly scan inputs whose hops are now a few um long.
Hold repair had not ended after 78 minutes and was stopped, and the
tree stage now leaves hold alone at the partition (setting
``clock_hold_repair``). The database of record was made by that
setting, on four threads, in a session of its own.

.. code-block:: text

   Clock: 8752 register clock pins, mean arrival 433.9 ps
   Clock: 34 cells added by setup repair, 0 hold buffers
   Clock: 64759 cells, 1356 SLVT (2.1%)
   Timing: setup WNS -70.9 ps, TNS -1195.2 ps (slow), hold WNS -95.7 ps (fast)

Setup after the tree's repair is 21.5 ps better than run 4's (-70.9
against -92.4 ps), and TNS fell from -16.2 to -1.2 ns. Hold stays open
for an ECO on the routed database.

A trial outside the flow (a session of its own on run 5's tree
database, placement parasitics) put buffers in front of the scan inputs
in one pass instead: one BUFx2 for each 15 ps of each SI pin's hold
miss plus 10 ps, with no timing update between insertions. It found
3,248 SI pins with hold misses and added 8,154 buffers in 5 seconds:

.. code-block:: text

   before: hold WNS -120.5 TNS -97196.8
   after:  hold WNS -120.5 TNS -39608.4 setup WNS -56.5

The trial read hold WNS -120.5 ps on the database where the stage's
own report had read -95.7 ps; the difference was not traced. The worst
hold misses left are the SRAM write data inputs
(``ring/gen_macro[1]`` ``wd_in``, -81.4 ps), whose clock lead over
their drivers was not read out. Such a pass ahead of the tool's hold
repair is the next step for the partition.

6. Run 7: scan hold pass in the flow
====================================

Run 7 re-placed the partition with the routing adjustments back at 0.25
(0.45 on M2), read by the routability-driven placer too, and ran the
tree stage with the one-pass scan hold buffers ahead of the tool's hold
repair. The whole stage took 30 minutes on four threads, against over
78 minutes of hold repair alone in run 5.

.. code-block:: text

   Placement: 63675 cells, 619 SLVT (1.0%)
   Timing: setup WNS 9.0 ps, TNS 0.0 ps, hold WNS -7.7 ps (ideal clocks)
   Clock: 8752 register clock pins, mean arrival 423.7 ps
   Clock: 10053 scan hold buffers on 3350 scan inputs
   Clock: 5 cells added by setup repair, 12346 hold buffers
   Clock: 77406 cells, 1518 SLVT (2.0%)
   Timing: setup WNS -128.5 ps, TNS -32615.0 ps (slow), hold WNS 9.3 ps (fast)

The tool's hold repair had 1,522 endpoints left after the pass and added
2,293 buffers. Setup after the tree is 57.6 ps worse than run 5's (TNS
-32.6 ns against -1.2 ns), at the same clock-gate enables
(``write/queue/_4220_/ENA`` worst); the cause was not traced. The
hold buffers bring the partition to 77,406 cells, against a plan of
about 26,000 (the size check counts the synthesized netlist, 64,597).

Run 7's global route at 0.25 (0.45 on M2) needed extra passes to
remove overflow: 21 of its 30 had started 26 minutes in, at three to
four minutes each, against 14 minutes for the whole global route of
run 5 at 0.15. It was still running when this record was written.

7. Not checked here
===================

The clock slew, the port registers' distance from the mean arrival and
the macro clocks' lead are judged by sign-off's clocks check on the
final layout; the figures above are from the flow's own timing with
placement parasitics.
