.. ------------------------------------------------------------------
.. first_top_placement.rst  first placed top with partition views
.. ------------------------------------------------------------------

=========================
First placed top
=========================

1. Run
======

The top of commit 9d85147 went through every stage to detailed
placement, with the four partitions placed by views written from the
placed partition of run 4 (``3_place.lef`` and ``3_place.lib``). The
core is 728.30 by 336.42 um: a west zone of 40 um for the FIFO, ingress
and configuration handler, four partitions of 155.57 by 309.42 um with
channels of at most 12 um, an east zone of 30 um for the output stage
and a south band of 21.6 um for the counters. The two register files
stand against the west core edge, mirrored so that their pins face the
FIFO logic. Scan replaced 2,958 flops, kept the four flops of the reset
synchronizers, and stitched chain 4 (2,549 flops on core_clk) and
chain 5 (409 flops on rx_clk).

.. code-block:: text

   Placement: 12288 cells, 163 SLVT (1.3%)
   Timing: setup WNS -588.1 ps, TNS -8414.4 ps, hold WNS -7.2 ps (ideal clocks)

2. Findings
===========

Three problems surfaced on the way, and the first two were fixed:

* The first grid ran M8 and M9 straps over the partitions, and pdngen
  stopped with PDN-0179 (channels it could not repair on M6). The grid
  now runs M7 straps across the whole die, which meet the partitions'
  M6 supply pins by vias, and stops at M7. The M8 and M9 grid that the
  drop analysis needs is left to the routing stages.
* The placed partition has no clock tree, so its timing model carried
  the delay of one unbuffered net into 9,000 clock pins (1.9 ns) as its
  clock tree path. The abstract stage now takes those paths out, and
  the top sees the partition's clock ideal, like its own.
* With scan_mode free in the flow, the reset ports reached every data
  pin through the synchronizers' scan bypass, and were held to the
  900 ps reset bound across the die. The flow now cuts those paths from
  the asynchronous reset ports to data pins, which shift mode times at
  10 ns.

3. Worst paths
==============

The table below gives the worst paths that remain. They are for the
floorplan and the RTL owners, since none is closed by repair.

=========== ======== ============================================================
Slack ps    Levels   Path
=========== ======== ============================================================
-588.1      0        ``u_rx_fifo/flag_store[17][0]`` (end of chain 5) to
                     ``scan_out[5]``, across the die to the south pins
-121.3      17       ``u_core_reset/stages[1]`` to ``u_output/out_data[125]``,
                     the core reset from the west end to the east end
-38.2       3        ``u_iteration3/scan_out[0]`` to ``scan_out[0]``
-17.6       1        ``u_iteration3/scan_out[3]`` to ``scan_out[3]``
=========== ======== ============================================================

The scan ports stand in the middle of the south edge, while chain 5
ends in the west zone and chains 0 to 3 leave the easternmost
partition, so the chains should end near their ports, or the ports
move to the chain ends. The core reset reaches the whole top in one
cycle from one synchronizer, which needs a register stage or a
synchronizer for each end of the die.

4. Not checked
==============

The top's own floorplan and scan checks, its early sign-off on the
placed database, the clock tree and the M8 and M9 grid were not run.
The partition views come from ideal clocks and placement parasitics.
