.. ------------------------------------------------------------------
.. README.rst  implementation runs of the partition and the top
.. ------------------------------------------------------------------

======================
Implementation runs
======================

1. Runs
=======

Each row is one run of the flow that ``make iteration`` and
``make decoder`` drive, from a clean build of the named commit's RTL.
Timing is at the slow corner (SS, 0.63 V, 100 C) with the SDC's derates,
clock gates and scan flops in place, and ideal clocks. Figures that rest
on the typical-only SRAM views are estimates. Routing has not been run,
so overflow and DRC counts are not yet measured (n/m).

The table below lists the runs.

==== ======== ============== ========= ======== ========== ========= ======== ===== ========== =============================
Run  Commit   Level          Stage     WNS ps   TNS ps     Hold ps   Overflow DRC   Area um2   Record
==== ======== ============== ========= ======== ========== ========= ======== ===== ========== =============================
1    17b59f8  fec_iteration  synthesis n/m      n/m        n/m       n/m      n/m   25,249     first_synthesis.rst
1    17b59f8  fec_decoder    synthesis n/m      n/m        n/m       n/m      n/m   1,654      first_synthesis.rst
2    f11cc15  fec_iteration  global    n/m      n/m        n/m       n/m      n/m   24,056     global_placement_time.rst
3    a44463f  fec_iteration  placement -24.8    -5,109     -6.7      n/m      n/m   24,015     first_placement.rst
4    9d85147  fec_iteration  placement +1.1     0          -4.4      n/m      n/m   23,809     first_placement.rst
4    9d85147  fec_decoder    placement -588.1   -8,414     -7.2      n/m      n/m   195,518    first_top_placement.rst
==== ======== ============== ========= ======== ========== ========= ======== ===== ========== =============================

Area is cells, taps and macros. The partition's 20 macros take
14,045 um2 of it, and the top's area counts its four partitions whole.
Run 4 was repeated three times on one netlist with three threads, and
gave the same figures each time.

2. Checks
=========

``make ci-flow`` holds the placed partition to its constraints and its
floorplan and scan targets, and runs sign-off's early checks on both
levels. Each of the project's own checks was seen to fail on a planted
fault, as ``check_faults.rst`` records.

3. Layout
=========

``make image`` draws the placed partition into
``fec_iteration_placed.png``: macros in cyan, the framer bands as the
hatched M6 blockage, M5 and M6 straps, and standard cells as outlines.
