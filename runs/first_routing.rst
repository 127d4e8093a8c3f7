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

4. Not run
==========

Sign-off, the own checks on final results and the scan shift
simulation of the routed databases were not run in this pass.
