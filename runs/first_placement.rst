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

3. Not checked
==============

Clock tree, hold repair, routing and parasitics were not run, so the
hold figure and the congestion of the channels are open.
