.. ------------------------------------------------------------------
.. sixth_routing.rst  the partition's leaves padded after the tree, run 27
.. ------------------------------------------------------------------

==================================================================
The partition's leaves padded after the tree (run 27) and the top
==================================================================

The machine had been shut down again before this session, and the
build folder with runs 23 to 26 was lost; both levels were rebuilt
from their committed sources. Run 27 is the partition from synthesis
at commit 7e39a6c (placement as run 23's, +29.4 ps), and run 28 the top
from synthesis on run 27's routed views.

1. Trial trees on run 27's placement
====================================

Run 23's worst path once extracted had 142.6 ps of skew between two
core leaves (``fifth_routing.rst``, section 5). ``scripts/clock_probe.tcl``
builds the partition's register tree on a placed database as the tree
stage does, optionally pads the leaves with ``flow/clock_balance.tcl``,
and reads setup on placement parasitics at the slow corner before any
timing repair. Each trial took about 8 minutes on four threads, beside
the flow. The logs were in ``build/../probe`` under the cache and are
summed up here:

=========================== ======== ============== ========== ============ =========== =========
Trial                       Pads     Leaf means ps  Setup WNS  Failing      Others      Others
                                                    ps         gate enables failing     TNS ns
=========================== ======== ============== ========== ============ =========== =========
Tree alone                  0        367.5-530.2    -86.7      25           3,592       -117.7
``-balance_levels``         0        367.5-530.2    n/m (b)    n/m          n/m         n/m
Padded to the mean          354      413.6-531.9    -89.3      27           3,438       -95.4
Padded to the 75th pct.     499      424.3-531.9    -89.0      n/m          n/m         -89.8 (a)
Padded to the 90th pct.     1,439    460.4-531.9    -125.9     33           954         -10.7
Padded to the 97th pct.     1,743    472.7-531.9    -138.8     33           958         -10.6
90th pct., ahead of gates   327      448.6-530.1    -93.6      29           1,129       -15.1
=========================== ======== ============== ========== ============ =========== =========

(a) the TNS of all endpoints, gate enables included; that trial ran
before the probe split the endpoints. (b) that trial stopped on an
error in the probe's script before its timing line; its leaves'
spread, read before, matched the stock tree's to 0.1 ps at every
quantile.

With ``-balance_levels`` the leaves' spread was the stock tree's. Padding to the 90th percentile removes most of the
skew-bound failures, but a clock gate sits above the leaves that are
padded, so the gate's clock stays early while the registers that
launch its enable move later: the 33 failing gate enables fell to
-125.9 ps. The last row pads each group of registers behind a clock
gate ahead of the gate, so that the gate's clock moves with its
registers: a quarter of the pads, the gate enables 32 ps better, and
the other endpoints' TNS 4.4 ns worse. It was tried in the probe only
(``clock_balance_gates``); run 27 pads every leaf to the 90th
percentile, and at global route every leaf to the mean again on the
routed clock (commit 7e39a6c).

2. Run 27: the partition to GDS
===============================

Run 27 (commit 7e39a6c, ``make build/views/fec_iteration.lef
build/fec_iteration/6_final.gds``) went from synthesis to its views in
4 hours, with the tree stage restarted once, 24 minutes in, for the new
padding. Its stages read the flow of commit 7e39a6c; the ECO stage,
which passes the database on at the partition (no rounds), read the
script of commit cc2e46d. Its stages, from the flow's logs in
``build/fec_iteration/logs``, beside run 23's:

=============================== ======================== ========================
Stage                           Run 23                   Run 27
=============================== ======================== ========================
Placement, ideal clocks         +29.4 ps, TNS 0          +29.4 ps, TNS 0
Leaf pads after the tree        none                     1,439 (5 rounds)
Leaf means after the tree       n/m                      460.4-531.9 ps
Mean register clock arrival     422.4 ps                 473.9 ps
Tree, placement parasitics      -40.1 ps, TNS -8.8 ns    -58.7 ps, TNS -5.2 ns
Hold buffers after the tree     11,598                   12,715 (8,519 on scan
                                                         inputs)
Tree stage time                 1 h 46 min               66 min
Global route before repair      -49.2 ps, TNS -11.1 ns   -27.7 ps, TNS -3.9 ns
Leaf means, routed clock        357.9-548.8 ps (core)    465.4-538.5 ps
Pads on the routed clock        60 (port leaves only)    146 (1 round, every
                                                         leaf to the mean)
Hold pass at global route       555 buffers              1,313 on 1,295 endpoints
Global route after repair       -15.9 ps, TNS -0.56 ns,  -23.4 ps, TNS -0.39 ns,
                                hold -18.9 ps            hold -0.2 ps
Overflow, first route           0                        0 (32.6% of capacity)
Detailed route, 8 passes        29,598 ... 17; 1 h 25    30,946, 7,096, 6,494,
                                min, peak 33.9 GB        278, 33, 22, 22, 16, 16;
                                                         1 h 41 min, peak 33.7 GB
Markers left                    17 on M4 at SRAMs        16 M4 spacing, each
                                                         between an SRAM and a
                                                         net on its read-data pins
Extracted, final                -82.9 ps, TNS -50.3 ns,  -70.1 ps, TNS -40.0 ns,
                                hold -14.1 ps            hold -11.2 ps (TNS
                                                         -13.1 ps)
Area                            24,750 um2, 52%          25,143 um2, 53%
=============================== ======================== ========================

Both are better once extracted, but setup still falls by 47 ps from
global route to the extracted database. The worst path
(``build/fec_iteration/reports/6_final_setup.rpt``, and the same
endpoint with its clock paths expanded in a session of its own on the
final database and SPEF) runs from ``stream/accumulate_high_select[2]``
through the lane-select buffers into
``bank/gen_lane[16].accumulator/sum[3]``. Its launch clock runs through
a clock gate of the stream registers and arrives at 467.0 ps; its
capture clock runs down the register tree (four delay buffers from the
tree builder, then five levels and two of this run's pads) and arrives
at 398.8 ps. At global route every leaf's mean read 474.3 ps or later
on the router's parasitics, so this leaf came out some 75 ps earlier
once extracted than the router's estimate had it. Padding on the
router's parasitics cannot see that; the next step is a padding round
on the extracted parasitics in the ECO stage, counted in one pass from
each leaf's deficit as the hold pass counts buffers, and the gate-aware
padding of section 1 for the clock-gate enables.

The worst hold path is an SRAM's address input in the ring
(``ring/gen_macro[11].address[6]`` into its macro, -11.2 ps at the fast
corner); the hold TNS is -13.1 ps over a few endpoints. The routed
netlist holds 80,932 instances (the SRAMs in, fill and taps out).

3. Partition sign-off run 6 (run 27)
====================================

``signoff run signoff/fec_iteration.toml -j 5 --record`` on run 27's
GDS and views (commit 01d7baa, with run 23's pending rows), beside the
top's routing, took 35 minutes:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 14 pins over; worst ring/_08938_/A2 0.7672 ns (at most 0.32)
   FAIL  slack        33 of 37 items passed
         fail pending/output_setup/*: nothing fails under the pending row
         fail setup/func/SS: -0.070083 ns ... 2009 of 19028 endpoints miss, by 39.98 ns in all
         fail hold/func/FF: -0.011215 ns ... 4 of 19028 endpoints miss, by 0.01312 ns in all
   PASS  ir           2 of 2 items passed
   FAIL  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row fec_iteration:clocks:*: remove the row
   PASS  drc          3 of 3 items passed
   OPEN  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M4: 16
   SIGNOFF FAIL fec_iteration (not signed off): 23 passed; failed: slack, clocks;
         open: routing, electrical

The run failed only on two pending rows whose items now pass: the
clock slew and the port-register skew (``clocks``), and the output
budget at ``out_data[90]``. The rows are removed (commit 5f27fce) and
the others take run 27's figures; run 7 repeats the sign-off without
them. The hold miss at the slow corner (-3.9 ps at ``in_valid`` in run
23) is gone; at the fast corner 4 endpoints miss by 13.1 ps in all.
Power reads 206.49 mW (202.84 mW in run 23). Against run 23 the slew
misses fell from 17 pins to 14, but their worst rose from 0.525 to
0.767 ns, at two pins of the ring.

The project's own checks on run 27 (``make own-m6-free``,
``own-slvt-share`` and ``own-utilization`` with the partition alone):
34.2% of M6 tracks free in 13 bands (1,654 of 4,834), 3.0% SLVT of
80,912 cells, utilization 53.3% of the core (33.5% of the core left by
the macros).

4. Run 28: the top on run 27's views
====================================

Run 28 is the top from synthesis on run 27's routed views (``make
build/fec_decoder/6_final.gds``; commit 5b9d300 for its stages up to
fill, with six threads for global route and ten for the detailed
router; its final stage ran with the ECO off, as committed after it).
It reached global route in 5 minutes:

=============================== ======================== ========================
Stage                           Run 26 (run 23's views)  Run 28 (run 27's views)
=============================== ======================== ========================
Placement, ideal clocks         +123.0 ps, hold +12.3    +74.2 ps, hold +12.3 ps
Tree, placement parasitics      +51.6 ps, hold +9.1      +20.0 ps, hold +9.6 ps
Leaf pads after the tree        632                      634 (9 rounds)
Hold buffers after the tree     2,419                    1,890, and 1,171 on scan
                                                         inputs
Global route before repair      n/m                      +14.9 ps, hold -88.3 ps
Pads on the routed clock        227                      229 (2 rounds)
Global route after repair       +42.3 ps, hold +4.4 ps   +13.0 ps, hold -14.3 ps
                                                         (497 hold buffers)
Overflow                        0                        0
Detailed route                  10 passes, 57 min, 7     10 passes, 53 min, peak
                                markers                  13.1 GB, 6 markers
Extracted, final                +64.1 ps, hold -28.2 ps  +3.4 ps, hold -12.5 ps
                                (TNS -117.4 ps)          (TNS -264.4 ps)
=============================== ======================== ========================

The router's passes read 6,971, 1,484, 1,261, 244, 122, 66, 11, 11, 6, 6
and 6 violations. The 6 markers (2 M5 spacing against VDD and VSS,
4 M6 shorts against an obstruction) lie at x = 704.5 to 712.5 um,
y = 99.6 to 101.5 um, on root nets of the output stage's gated clocks
(``clknet_0_u_output/_3396_`` and others), where run 26 had its
markers too.

The worst hold endpoints once extracted are a pin of partition 0
(-12.5 ps), the first stage of the receive FIFO's write-pointer
synchronizer (-12.0 ps) and a counter register (-10.3 ps); the reset
synchronizers now pass hold (+3.5 ps at ``u_core_reset``).

The ECO stage was to repair hold on the extracted parasitics in one
pass and route the touched nets (commit cc2e46d). Its round put 242 hold
buffers on 227 endpoints and 27 slew cells, and took the wiring off
1,235 of the 1,504 nets it touched; the detailed router's first pass
then read 107,430 violations at 10% and 488,669 at 90% after 12 minutes,
against 6,971 in the whole first pass of the stage's own route. It was
stopped, and the top's ECO is off again (``eco_rounds 0``): its final
database is the filled route. The first make after that began to route
the partition again, since ``flow/clock_balance.tcl``, an input of the
partition's global-route stage, had changed since run 27 (commit
01d7baa); it was stopped within a minute, and the top's last stages ran
with ``make -o`` on the partition's views and GDS and the script's
earlier content in the working tree, restored afterwards. Why the incremental detailed route
starts from so many violations was not found in this session.

5. Partition sign-off run 7 (run 27)
====================================

The same run without the two closed rows (commit 5f27fce,
``signoff run signoff/fec_iteration.toml -j 4 --record``, 40 minutes
beside the top's routing):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        33 of 36 items passed
   OPEN  routing      4 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN fec_iteration (not signed off): 24 passed; open: routing, slack,
         electrical

Every failing item is one of the pending rows: setup -70.1 ps, hold
-11.2 ps at the fast corner in both modes, signal slew at 14 pins and
the 16 M4 markers.

6. Flat timing of run 28 with run 27
====================================

``python3 scripts/flat_timing.py`` times the top's routed netlist with
the four copies of the partition's, each with its own SPEF:

.. code-block:: text

   Mode   Corner Setup WNS ps  Hold WNS ps
   func   slow          -70.1          7.1
   func   fast          188.4        -26.1
   shift  slow          548.8          7.6
   shift  fast          717.3        -20.5
   flat_timing: FAIL, 3 findings

Setup is the partition's own miss. Flat hold at the fast corner reads
-26.1 ps (func) and -20.5 ps (shift), against the partition's -11.2 ps
alone and the top's -12.5 ps on the partition's views; the shift misses
of run 12 (-171.4 ps at the slow corner) are gone.

7. The top's first full sign-off run (run 28)
=============================================

``signoff run signoff/fec_decoder.toml -j 8 --record`` on run 28's GDS
and run 27's views, with run 12's pending rows, took 58 minutes and
ended in ``SIGNOFF FAIL fec_decoder (not signed off): 21 passed; failed:
crossings, macros, routing, ir, slack, clocks, electrical; open:
levels``. DRC passed (3 of 3 items, 3,449 s) and the goals' 3 items
passed. The other checks:

.. code-block:: text

   PASS  lock, design, bench, coverage, size, structure, equiv, rtl, gatesim,
         placement, grid, mutants, lvs, parasitics, corners, power, exceptions,
         constrained, sdc
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 273 crossings with no [[crossing]] entry
   FAIL  macros       11 of 12 items passed (a stale pending row)
   FAIL  electrical   9 of 16 items passed
         fail slew/func/SS: 3 pins over; worst staged_value[5]$_DFF_P_/D 0.3714 ns
   FAIL  slack        41 of 51 items passed
         fail hold/func/FF: -0.010349 ns ... 79 of 6760 endpoints miss, by 0.2279 ns in all
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 7.7757 % (at most 1.5), 54.4 mV at u_iteration0 (119.958, 181.094)
         fail drop/VSS: 7.7147 % (at most 1.5), 54 mV at u_iteration2 (455.19, 180.71)
   FAIL  clocks       16 of 19 items passed (three stale pending rows)
   FAIL  routing      5 of 7 items passed
         fail rules/Metal_Spacing/M5: 2; fail rules/Short/M6: 4

The top's configuration listed no clock-domain crossing. The four
entries now in ``signoff/fec_decoder.toml`` (the FIFO's pointer and
handshake synchronizers, its words, both resets) pass ``signoff run
signoff/fec_decoder.toml --only crossings`` (6 of 6 items, 75 s). Of
run 12's pending rows, those whose items now pass are removed (setup,
hold at the slow corner, removal in shift, clock slew, port skew, port
buffers, slew at the fast corner, the abstract's differences), and the
misses above have rows with their figures. The IR drop is new: run 12's
sign-off run never reached it. Power passes, with each partition at its
own run's 206.5 mW.
