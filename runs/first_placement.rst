.. ------------------------------------------------------------------
.. first_placement.rst  first placed partition, timing and worst paths
.. ------------------------------------------------------------------

===============================
First placed partition
===============================

1. Run
======

The partition of commit a44463f (ROOT_ENGINES = 1) went through every
stage to detailed placement: 64,304 cells from synthesis, all LVT, on a
core of 153.36 by 306.72 um derived at 48% utilization with the macros
counted. Scan replaced 8,732 flops and put their clock gates' test
enables on ``scan_en``, and four chains of 2,183 flops were stitched
after global placement. Timing is at SS with the SDC's derates and
ideal clocks.

.. code-block:: text

   [INFO RSZ-0051] Resized 817 instances: 175 up, 0 up match, 0 down, 642 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Timing: setup WNS -24.8 ps, TNS -5109.0 ps, hold WNS -6.7 ps (ideal clocks)
   Design area 24015 um^2 51% utilization.

The worst slack is within the 45 ps (5% of the period) that placement
may leave. The 642 threshold swaps took about 1% of the cells to SLVT.

2. Worst paths
==============

Every one of the 40 worst endpoints starts at one register of the
stream registers and ends in the syndrome bank, through 18 cell levels.
The table below gives the worst path.

==================================================== ======== =========
Point                                                Unit     Time ps
==================================================== ======== =========
``stream/accumulate_high_select[8]`` clock to QN      stream   144.0
fanout to the row select, two buffers                 assembly 254.9
row select and lane rotation, nine levels             assembly 556.2
fanout to the lane's accumulator, two buffers         bank     725.7
accumulate, five levels                               bank     882.2
required (setup 24.3 ps, uncertainty 27.3 ps)                  857.4
==================================================== ======== =========

The start register is a SDFHx1 that drives 17 fF at a 222 ps slew, and
the repair did not resize it because the scan flops were still on the
platform's don't-use list in the placement stages. The placement
stages now leave scan flops and clock gates free to be sized. The
select's fanout over all 64 lanes costs about 270 ps in buffers, which
a copy of the select register for each group of lanes in the RTL would
remove.

3. After the fix
================

Run 4 placed the partition of commit 9d85147 with the scan flops and
clock gates free to be sized. Synthesis gave 64,597 cells on a core of
153.41 by 307.26 um. The repair upsized 124 cells and swapped 7 to SLVT,
and setup closed at placement.

.. code-block:: text

   [INFO RSZ-0051] Resized 131 instances: 124 up, 0 up match, 0 down, 7 VT
   Placement: 65292 cells, 10 SLVT (0.0%)
   Timing: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS -4.4 ps (ideal clocks)

The table below compares the two runs.

=========================== ============== ==============
Figure                      Run 3          Run 4
=========================== ============== ==============
scan flops sized            no             yes
setup WNS                   -24.8 ps       +1.1 ps
setup TNS                   -5,109 ps      0 ps
hold WNS, ideal clocks      -6.7 ps        -4.4 ps
SLVT cells                  642            10
area (cells, taps, macros)  24,015 um2     23,809 um2
=========================== ============== ==============

The worst paths still run from the stream registers' accumulate selects
into the syndrome bank, now through 14 to 20 levels with 1 to 4 ps to
spare, so the select fanout is still the place to gain margin.

4. Placement against the floorplan
==================================

No region or blockage steers the units, and the placer put them where
the floorplan meant them to be. The table below gives the middle 80%
of each unit's cells (from ``3_place_units.txt``), on a core whose
macro columns stand above y = 98 um and whose central band lies between
x = 45 and 111 um.

=============== ======= ================ ================
Unit            Cells   x um             y um
=============== ======= ================ ================
bank            30,584  55 to 106        71 to 175
ring            8,799   24 to 131        173 to 247
decoder         7,935   54 to 108        14 to 49
assembly        6,135   41 to 97         57 to 222
write           4,985   26 to 63         79 to 216
stream          3,151   21 to 61         162 to 289
departure       1,089   75 to 133        189 to 230
=============== ======= ================ ================

The ring's read registers fill both channels, the stream registers sit
by the west pins and the output register by the east pins, the decoder
(solver and root engine) fills the south band, and the syndrome bank
the central band down to the south band's edge. The write-back stays
beside the west channel, next to the macros it flips, rather than in the
south band.

5. Not checked
==============

Clock tree, hold repair, routing and parasitics were not run, so the
hold figure and the congestion of the channels are open.
