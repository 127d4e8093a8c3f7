.. ------------------------------------------------------------------
.. global_placement_time.rst  synthesis buffers removed before placement
.. ------------------------------------------------------------------

==========================================
Global placement time and synthesis buffers
==========================================

1. Cause
========

The first timing-driven global placement of the partition (69,339 cells
from synthesis, 8,949 scan flops) did not finish its first timing pass
in 12 minutes. The placer's own repair was walking every pin of the
netlist and trading buffers one at a time:

.. code-block:: text

   [INFO RSZ-0038] Inserted 2158 buffers in 660 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
        0    |     +0.0% |       0 |        0 |     64022
     38400   |     -0.5% |    1931 |      877 |     25622
     44800   |     -1.0% |    3536 |     1872 |     19222

Most of the buffers that it removed were ones that ABC had put on
high-fanout nets before any placement. The routability mode of the
placer, which the scratch runs had used, added several passes of
congestion estimation on top.

2. Fix
======

The global placement stage now runs ``remove_buffers`` first, as ORFS
does, so that the placer's repair buffers nets by their placed length,
and the placer runs timing-driven without the routability mode. The
floorplan leaves the standard cells about 27% of the free core, so
congestion is left to the global route.

.. code-block:: text

   [INFO RSZ-0026] Removed 6446 buffers.
   [INFO GPL-0106] Timing-driven: worst slack -4.6e-10
   [INFO GPL-0107] Timing-driven: repair_design delta area: 529.695 um^2 (+5.16%)

3. Result
=========

The table below compares the global placement stage on the same netlist
with three threads.

============================== ============== =============
Setting                        Before         After
============================== ============== =============
synthesis buffers              kept           removed
routability mode               on             off
first timing pass              over 12 min    about 3 min
whole stage                    not finished   about 7 min
============================== ============== =============

Congestion was not measured at this stage, so whether the routability
mode is needed is open until the first global route.
