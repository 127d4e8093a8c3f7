.. ------------------------------------------------------------------
.. top_placement.rst  placed top with chain-end pins and an M9 grid
.. ------------------------------------------------------------------

=========================
Placed top, second run
=========================

1. Run
======

The top was placed again with views of the partition placed from an
empty build (``3_place.lef`` and ``3_place.lib``, setup WNS +1.1 ps).
The core is 728.30 by 336.42 um as before, with the four partitions in
a row in R0, channels of 11.99 um and the register files against the
west edge. ``make decoder`` ran from synthesis to detailed placement in
about 5 minutes with three threads. The picture is
``fec_decoder_placed.png``.

.. code-block:: text

   Macros: 13 M6 bands blocked across the die
   Pins: 14 scan pins on the south edge
   Placement: fenced cells by zone, west 3998 east 3253 south 3211
   Scan: chain 4 on core_clk, 2555 flops in 72 columns, last flop 60.3 um from its pin
   Scan: chain 5 on rx_clk, 409 flops in 4 columns, last flop 151.7 um from its pin
   Placement: 12199 cells, 32 SLVT (0.3%)
   Timing: setup WNS 9.4 ps, TNS 0.0 ps, hold WNS -7.0 ps (ideal clocks)

2. Findings and fixes
=====================

**Scan ports.** The scan pins stood in the middle of the south edge,
while chain 5 ended in the west zone and chains 0 to 3 left the
easternmost partition. In ``func`` the scan outputs keep half the
period as output delay, so their paths must be short. Each port of
chains 0 to 3 now stands under the partition pin that its net reaches,
and chains 4 and 5 are stitched from their scan-in pin to their
scan-out pin in an even number of columns, so that both ends lie at
the south edge. The worst scan output now has +121.5 ps.

**Chain order.** The partition's stitching in ``flow/global_place.tcl``
sorts by column and then by x before height, so each column is walked across its whole height many
times. On the placed partition the mean hop between chained flops is
45.8 um, with 3,005 hops over 50 um. The top sorts by column and then
by height, with a mean hop of 2.9 um and 6 hops over 50 um.

**Core reset.** The core reset now reaches the partitions, the spine,
the configuration handler and the counters through one register stage,
and the output stage has its own synchronizer at the east end. A bench
copy with a core reset pulse shorter than a cycle showed a stray row
beat at ``out_valid`` four cycles after the pulse, because the output
stage left reset before the last partition had cleared its outputs.
The output stage now also waits for a registered copy of the reset.
With that, no row beat follows such a pulse, and the top bench passes
all ten runs (115.21 Gb/s, no lost beat, 33 cycles of latency beyond
40 row periods). The added cycle of reset is not visible at a port,
because the ingress cannot pass a request or a row before the FIFO
handshake completes.

**Zones.** Without fences the placer put the configuration handler
and the counters under the third partition and both core reset
synchronizers in the middle of the south band (-19.9 ps from the
registered reset into the output stage). Fences now hold the FIFO,
ingress, configuration handler and west synchronizers to the west
zone, the output stage and its synchronizer to the east zone and the
counters to the south band during global placement. They are lifted
before legalization, because the detailed placer keeps the repair
buffers, which belong to no fence, out of every fence.

**Responses across the die.** With the configuration handler in the
west zone, its response registers drive the output queue across the
die in one cycle (about 660 um). Repair to zero slack left them at
-29.1 ps, and repair with a 40 ps margin closes them at +9.4 ps. A
register stage on the response path would give the routed design more
room.

**Grid.** The grid now runs M8 and M9 straps over the whole die, with
the top's supply pins on M9. Each partition's M6 supply pins meet the
M7 straps by V6 arrays, and M7 meets M8 by V7 arrays, with cut pitches
of 0.078 um for V6 and V7 and 0.114 um for V8. The M6 bands of the
partitions are blocked on M6 over the full width of the die, so the top's
M6 straps stop at them, and pdngen finished without PDN-0179. The drop
analysis takes 162 VDD and 144 VSS feed points on the M9 straps at a
bump pitch of 40 um for each rail (``signoff/fec_decoder.bumps.toml``,
written by ``make decoder-bumps``).

3. Worst paths
==============

The table below gives the worst path of each kind at SS with ideal
clocks and placement parasitics, timed with the committed SDC of each
mode.

=========== ====== ===================================================================
Slack ps    Mode   Path
=========== ====== ===================================================================
+9.4        func   ``u_config/response_value[28]`` to ``u_output/queue[12][53]``
+104.4      func   ``u_core_reset/stages[1]`` to ``reset_output_n``
+121.5      func   ``u_iteration3/scan_out[3]`` to ``scan_out[3]``
+124.8      func   ``u_core_reset_east/stages[1]`` to ``u_output/out_data[57]``
+211.8      func   ``reset_output_n`` to ``u_output/out_data[57]``
+341.2      func   chain 5 end ``u_rx_fifo/flag_store[18][0]`` to ``scan_out[5]``
+373.5      func   ``core_rst_n`` to the east synchronizer (bound 900 ps)
+524.0      shift  ``u_rx_fifo/flag_store[23][1]`` to ``u_rx_fifo/read_sor`` (bound 900 ps)
=========== ====== ===================================================================

4. Before and after
===================

The table below compares this run with the first placed top.

============================== ================== ==================
Figure                         First placed top   This run
============================== ================== ==================
Setup WNS, ideal clocks        -588.1 ps          +9.4 ps
Setup TNS                      -8,414.4 ps        0
Hold WNS, ideal clocks         -7.2 ps            -7.0 ps
Worst scan output              -588.1 ps          +121.5 ps
Worst core reset path          -121.3 ps          +104.4 ps
Cells, SLVT share              12,288, 1.3%       12,199, 0.3%
Grid                           M1 to M7           M1 to M9
============================== ================== ==================

5. Checks
=========

``signoff run --early`` on the placed top passed lock, placement
(taps), exceptions, constrained and sdc, with SIGNOFF PARTIAL. The
partition's sign-off views do not exist yet, so that run judged no
path into or out of the partitions. With the placed partition's views
given for every corner, constrained passed all 19 items. Sdc then
failed only on the 10% derate that it asks of a macro with one view,
which those stand-in views have.

6. Not checked
==============

The partition's placement LEF obstructs the whole of M6 up to 308.36
um, so its framer bands are not free in it, and it leaves a strip of
1.06 um free on M1 to M6 along the partition's north edge. The top
bench drives no core reset pulse shorter than a cycle, so the stray
beat above has no committed test. The free M6 tracks over the routed
top's full width, the top's own floorplan and scan checks, the clock
tree, hold, routing and the static drop were not run. All figures rest
on views of a partition without a clock tree and on placement
parasitics, and are estimates.
