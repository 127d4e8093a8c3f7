.. ------------------------------------------------------------------
.. first_routing.rst  first routing of the partition and the top
.. ------------------------------------------------------------------

=================================
First routing of both levels
=================================

1. Runs
=======

Run 5 took the partition from its re-placed database through the tree
(``runs/partition_clock_tree.rst``), global routing and detailed
routing. Run 6 took the top of commit 7f44ad2, with the partition's
views after the tree (``4_cts.lef`` and one Liberty file a corner),
from synthesis through the same stages. The two levels ran side by
side, the partition on eight threads and the top on six.

2. Partition, global route
==========================

Global routing on M2 to M6 with adjustments of 0.15 (0.30 on M2) and
resistance-aware layer assignment ended with no overflow after 14
minutes. Repair there (design rules, then the worst setup path) took
setup from -65.7 to -31.3 ps. Hold was not repaired.

.. code-block:: text

   Layer   Resource   Demand   Usage    Overflow
   M2       807803    253734   31.41%   0
   M3      1277644    504711   39.50%   0
   M4       993389    188493   18.97%   0
   M5      1149049    296493   25.80%   0
   M6       585408    157110   26.84%   0
   Route: before repair, setup WNS -65.7 ps, TNS -2079.0 ps (slow), hold WNS -123.6 ps (fast)
   Timing: setup WNS -31.3 ps, TNS -87.3 ps (slow), hold WNS -123.6 ps (fast)

Detailed routing on eight threads took 51 minutes and 27 GB for its
first pass, which left 28,957 violations, most of them on M2 and M3
(end-of-line keep-out 7,830 on M2, shorts 2,031 on M2 and 1,028 on
M3). The run was stopped in its second pass, which had covered 10% of
the die in 11 minutes. The routing adjustments were then raised back to
the platform's 0.25 (0.45 on M2) for the next run, since the overflow
that had called for 0.15 came from the scan chains' detours.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    385      0    633      0    190      0
   EOL                  0   1491      0    545      0    235      0     39      0      5
   Metal Spacing      143    655      0   2364      0    478      0    339      0    123
   Recheck             10   2678      0   1913      0    789      0    349      0     70
   Short                0   2031    100   1028     20    501     88    654     34    205
   eolKeepOut           0   7830      0   1714      0   1088      0    212      0     18
   Total wire length = 813556 um.

3. Top
======

The top placed 12,453 cells with setup WNS +1.1 ps and hold WNS -6.9 ps
(ideal clocks). Its tree is balanced to the partitions' insertion delay
(473 ps at SS in the views), so the mean register arrival is 1,080 ps.
Hold repair after the tree stopped at its default limit of 20% of the
instances on the first try (RSZ-0060 at 5,430 buffers) and now may use
up to 100%. It added 8,814 buffers.

.. code-block:: text

   Clock: 3035 register clock pins, mean arrival 1080.2 ps
   Clock: 3 cells added by setup repair, 8814 hold buffers
   Clock: 21944 cells, 218 SLVT (1.0%)
   Timing: setup WNS -204.9 ps, TNS -35578.4 ps (slow), hold WNS 10.0 ps (fast)
   Route: before repair, setup WNS -461.9 ps, TNS -218827.6 ps (slow), hold WNS -615.5 ps (fast)

A trial global route of the previous top netlist, without
resistance-aware layers, read -1,655 ps. Its worst path was the read
response from the configuration handler to the output stage, 660 um
across the die in one cycle, with 348 to 482 ps in single wire
segments. With resistance-aware layers it read -592 ps, and the RTL of
7f44ad2 puts one register stage on the responses and one on the drop
indication back.

After global routing, hold at the fast corner read -615.5 ps against
+10.0 ps after the tree. Its paths were not read out. The clock nets'
global-route parasitics, which replace the tree stage's M5 estimate,
are the first suspect.

The top's global-route repair was stopped after an hour in hold
repair, when the tree stage changed.

4. Not run
==========

Sign-off, the own checks on final results and the scan shift
simulation of the routed databases were not run in this pass.
