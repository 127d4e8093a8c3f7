.. ------------------------------------------------------------------
.. eighth_routing.rst  run 30's end, the top's fixes, runs 31 and 32
.. ------------------------------------------------------------------

======================================================================
The partition's ECO round routed, the top's hold, slew and clock slew
======================================================================

The build folder survived since the last session. Run 30's seventh
try, started at its end, had been stopped with it in the detailed
route's first pass; it was started again (the eighth try) at the
start of this one, with commit ded9f9b.

1. Run 30: the partition's ECO round, routed
============================================

The eighth try ran through in 1 h 52 min at eight threads (the
detailed route 1 h 43 min, peak 36.8 GB). Up to the
detailed route it repeated the earlier tries to the figure (262 pads
on 196 leaves and gates, setup -46.2 ps and TNS -6.9 ns after the
pads, 972 hold buffers on 881 endpoints, 64 slew cells, 1,298 cells
in all). The detailed router read 33,014 violations after its first
pass and 16 after its eighth, the same 16 M4 markers at SRAM read
pins as run 27. The final stage then read, extracted:

.. code-block:: text

   Final: setup WNS -307.0 ps, TNS -23463.4 ps (slow), hold WNS -72.1 ps, TNS -7467.6 ps (fast)

against -70.1 ps, -40.0 ns and -11.2 ps for run 27. Slew: 171 pins
over 0.32 ns, up to 1.679 ns at ``ring/place11387/A`` (run 27: 14
pins, up to 0.767 ns). The worst path runs from
``ring/write_data[66]`` into an SRAM's write-data pin through
``ring/wire29932`` (a BUFx2 of the round's slew repair), whose net
``ring/net29927`` carries 84.3 fF of wire: 420 um routed (145 um on
M5, 113 um on M4) for a half perimeter of 71 um. The whole partition
took 826,562 um of wire against run 27's 814,172 um, so the detours
lie on a few nets, around the SRAMs. The round's incremental global
route had ended with ``GRT-0115`` (congestion), which the round now
allows since the third try; the detailed router follows its guides.

Run 30 is worse than run 27 at every measure and is not taken: run 27
stays the partition on record. Its databases are kept under the cache,
and run 27's final database, parasitics and netlist were put back in
the build folder (byte for byte those of run 27's record).

2. The ECO round's global route (run 32, commit 03b122a)
=======================================================

Since every net loses its wiring in the round, its guides now come
from a global route of the whole partition, as in the global-route
stage (``flow/eco.tcl``), and the round reports setup and hold on the
router's parasitics and stops before the detailed route where setup
reads below ``eco_route_setup_floor`` (-80 ps at the partition). A
trial (run 32) on run 27's filled database at four threads, with the floor set
above any slack so that it stopped there, repeated the round's figures
up to the incremental route to the figure, and then:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Total          4295274       1408663           32.80%             0 /  0 /  0
   ECO: round 1, after global route: setup WNS -73.4 ps, TNS -328.3 ps (slow), hold WNS -9.3 ps, TNS -219.8 ps (fast)

The incremental route's end still warns of congestion; the whole
route that follows ends with no overflow, in about ten minutes for the
whole stage. Setup on the router's parasitics, -73.4 ps with TNS
-0.33 ns, is not comparable with the extracted -46.2 ps before it: run
27's own stage read -23.4 ps at global route and -70.1 ps extracted.
Its detailed route (about 1 h 40 min and 37 GB) was not started in
this session, which kept the memory for the top's sign-off run.

3. The top's hold, slew and clock slew (commit 74261a9)
=======================================================

Three changes to the top's settings follow run 29's sign-off run:

* Paths from input ports take a hold margin of 35 ps in the global
  route's one-pass hold repair (``port_hold_margin``), the others 10
  ps. Run 29's pass had left each at 10 ps on the router's parasitics;
  extracted, ``core_rst_n``'s removal read -5.3 ps and ``scan_in[1..3]``
  into partition 0 -11.5 to -14.8 ps.
* Slew is repaired to 60% of the limit at global route
  (``repair_slew_margin`` 40, was 20). On run 29's global-route
  database the router's estimate read 249.8, 224.6 and 246.7 ps at
  ``staged_value[16]/D``, ``place1814/A`` and ``staged_value[7]/D``
  (read here in a session of our own), under the 256 ps that a margin
  of 20 repairs; extracted they read 391.8, 333.9 and 320.7 ps, 1.30 to
  1.57 times the estimate. Each of them is an M2 wire of 60 to 124 um
  in the router's guides. A first try instead limited every wire to
  80 um at placement and global route (``repair_design
  -max_wire_length``): the tool warned that under 151 um wire delay
  grows (RSZ-0065), it put 623 buffers on 551 nets and placement setup
  fell from +74.2 to -17.1 ps (``staged_valid`` into the output stage);
  it was dropped before it went further.
* Clock wires longer than 100 um get buffers after the tree
  (``clock_max_wire_length``, as in the partition). Run 29's leaf of
  the third channel's spine registers reached down to the south edge's
  reset registers, and sign-off read 61.4 ps of clock slew at
  ``reset_iteration_n[3]/CLK`` at the typical corner against 60 ps.

A trial of the top from its tree to global route on run 27's views
(under the cache, four threads for placement, six for the tree and the
route) ended with no overflow at setup +1.8 ps and hold +10.0 ps, no
slew violator, and ``reset_iteration_n[3]`` and ``reset_output_n`` on a
leaf of their own 3 um across.

4. Run 31: the top on run 27's views
====================================

Run 31 is the top from its tree to GDS with commit 74261a9 (placement
as run 29's, whose inputs did not change), on run 27's routed views;
up to global route it repeated the trial to the figure.

.. code-block:: text

   Clock: 566 leaf pads in 8 rounds
   Timing: setup WNS 16.1 ps, TNS 0.0 ps (slow), hold WNS 9.4 ps (fast)
   Route: non-default rule taken off 79 nets
   Route: before repair, setup WNS 10.1 ps, TNS 0.0 ps (slow), hold WNS -100.5 ps (fast)
   Clock: 147 leaf pads in 2 rounds
   Route: after padding on routed clocks, setup WNS -51.0 ps, TNS -740.3 ps (slow), hold WNS -111.4 ps (fast)
   Route: 618 hold buffers at global route
   Route: 6 hold buffers on 6 endpoints in one pass
   Route: 221 hold buffers on 141 endpoints of input-port paths in one pass (margin 35.0 ps)
   Timing: setup WNS 1.8 ps, TNS 0.0 ps (slow), hold WNS 10.0 ps (fast)
   Route: 4 violations after 10 passes
   Final: setup WNS 12.0 ps, TNS 0.0 ps (slow), hold WNS -4.6 ps, TNS -26.9 ps (fast)

The detailed router took 20.5 minutes at ten threads (peak 14.1 GB)
and went from 6,445 violations after the first pass to 4 after the
ninth. Each of the 4 is an M6 short between a clock pad's net and a
framer band's blockage: three beside the output stage at (711.7 to
713.0, 125.1 to 126.0) um, where run 29's two were, and one at the
west edge at (30.1, 173.0) um, each some 70 by 32 nm. The pads there
stand inside a band, in the zones at the die's ends that the
partitions' bands cross. In run 29's database the like short was the
M6 landing of a via stack between M5 and M7 inside the band (read in
its DEF); run 31's were not read so. Run 29's short at partition 0's
edge did not come back.

Extracted: setup +12.0 ps (TNS 0), hold -4.6 ps at 10 endpoints (TNS
-26.9 ps): five from partition 1's counter outputs into the counters'
hold registers (``u_counters/held_uncorrectable[11]`` the worst) and
five from the receive FIFO's input registers into its register file's
write-data pins (-4.2 ps the worst). No input-port path misses:
``core_rst_n``'s removal reads +24.0 ps. No pin is over the slew limit
(run 29: 3). Area 196,061 um2.

5. The ECO round's slew repair (run 33, commit 70f14b0)
======================================================

Run 32's log shows ``EST-0027`` (no estimated parasitics, wire-load
models used) at the round's slew repair: the tool's repair reads the
estimator's parasitics, not the extracted ones that the round had
loaded, so run 30's 64 slew cells were chosen on wire-load models.
Among them is ``ring/wire29932``, the BUFx2 on run 30's worst path.
The round now estimates placement parasitics just before the repair
(nothing after it reads the extracted ones). Run 33 repeated run 32
with that change (four threads, stopped after global route):

.. code-block:: text

   ECO: round 1, 4 cells added by slew repair
   ECO: round 1, 1238 cells added, 6707 nets rerouted (5469 had wiring)
   Total          4295272       1416361           32.97%             0 /  0 /  0
   ECO: round 1, after global route: setup WNS -50.8 ps, TNS -181.4 ps (slow), hold WNS -9.4 ps, TNS -230.6 ps (fast)

against -73.4 ps (TNS -328.3 ps) and -9.3 ps in run 32, with no
overflow.

6. The top's sign-off run on run 31
===================================

``signoff run signoff/fec_decoder.toml -j 8 --record`` ran in the
repository's own build folder on run 31's files and run 27's partition
(GDS, views and its sign-off output, sign-off run 7). It took 59
minutes and ended in ``SIGNOFF FAIL``: 24 checks passed, DRC (518 of
2,590 windows drawn), LVS (metal traced to the pins), the grid, the
drop and the crossings among them.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 1769 s
   FAIL  slack        39 of 45 items passed, 1771 s
   OPEN  clocks       14 of 16 items passed, 2082 s
   PASS  ir           2 of 2 items passed, 2658 s
   OPEN  routing      5 of 6 items passed, 3222 s
   PASS  drc          3 of 3 items passed, 3565 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL fec_decoder (not signed off): 24 passed; failed: slack, electrical; open: routing, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

* ``electrical`` failed only on its six slew rows, under which nothing
  fails any more: no pin is over the slew limit at any corner (run 29:
  0.392 ns at 3 pins). The rows are removed.
* ``slack`` failed on hold: -4.6 ps at the fast corner over 10
  endpoints (the flow's ten, TNS -26.9 ps), -4.1 ps at the typical and
  -3.2 ps at the slow corner over 2, each worst from partition 1's
  ``cnt_uncorrectable[4]`` into ``u_counters/held_uncorrectable[11]``.
  The slow and typical rows did not exist; the rows are written again.
  Setup +22.3 ps. No input-port path misses.
* ``clocks`` is open on clock slew at the typical corner: 68.8 ps
  against 60 ps at 9 of 3,025 clock pins (run 29: 61.4 ps at 2), the
  worst ``u_config/u_framing_errors/count[17]/CLK``. Its leaf, read
  here on the database, holds the configuration's counters at y = 30 to
  37 um and three of the ingress's ``held_data`` registers at y = 127 to
  134 um, driven by a pad that the global-route stage put at their
  centre (25.1, 85.3) um. The 100 um limit on clock wires took the
  reset registers' leaf of run 29 apart but leaves such a leaf whole;
  the partition's limit is 60 um.
* ``ir`` passed with the partitions drawing their own run's power
  (855 mW in all): VDD 0.80% (5.60 mV), VSS 1.04% (7.26 mV).
* ``routing`` is open on the 4 M6 shorts of section 4.
* ``levels`` is open: the partition's own sign-off run is OPEN.

The figures went to ``runs/signoff.csv`` (``--record``): power 855.0 mW
(the partitions included, unlike run 29's copy), setup +22.3 ps, hold
-4.6 ps, wire 209,536 um. The pending rows of the top were written
again from this run.

7. The top's next changes, judged at global route (run 35)
==========================================================

Three changes follow the sign-off run on run 31, tried from the top's
tree to global route on run 27's views (under the cache, six threads)
while run 34 (section 8) held the memory that a detailed route of the
top would need:

* Paths that start at a partition's output or end at a macro's pin
  take a 30 ps hold margin at global route (``block_hold_margin``), as
  the input-port paths take 35 ps.
* Clock wires are buffered past 60 um (was 100 um), the partition's
  limit. The tree's repair (``repair_clock_nets``) found 46 long wires
  and put 63 buffers (run 31: 11 and 12), and the registers' mean
  clock arrival rose from 941.3 to 1,034.2 ps at the tree.
* The leaf pads stand outside the framer bands (``clock_balance.tcl``,
  ``clock_pad_band_layer``): a pad whose place falls in a band goes to
  its nearer edge.

.. code-block:: text

   Clock: 731 leaf pads in 9 rounds
   Timing: setup WNS 21.0 ps, TNS 0.0 ps (slow), hold WNS 9.9 ps (fast)
   Clock: 93 leaf pads in 2 rounds
   Route: 266 hold buffers at global route
   Route: 1 hold buffers on 1 endpoints in one pass
   Route: 274 hold buffers on 141 endpoints of input-port paths in one pass (margin 35.0 ps)
   Route: 431 hold buffers on 412 endpoints of block and macro paths in one pass (margin 30.0 ps)
   Timing: setup WNS 17.4 ps, TNS 0.0 ps (slow), hold WNS 10.0 ps (fast)

No overflow. Read in sessions of our own on the two global-route
databases: register clock pins over 60 ps of slew at the slow corner
went from 82 (run 31) to 24 (run 35), the worst now at the partitions'
own clock pins (120.2 ps at partition 0) and no longer at the
configuration's counters; pads whose cell overlaps a band went from 208
of 713 to 172 of 824, so the detailed placement still puts many of
them into the bands beside their sinks. Whether the shorts and the
hold misses go is for the detailed route and the extraction, not run
in this session.

8. Run 34: the partition's ECO round with both fixes
====================================================

Run 34 is the ECO stage on run 27's filled database with commit
e8535d4 (the round's whole-design global route and its slew repair on
placement estimates), at eight threads by ``make -o
build/fec_iteration/5_3_fill.odb build/fec_iteration/6_final.odb``,
started at 09:35 after the top's sign-off run. Up to global route it
repeated run 33 to the figure (setup -50.8 ps, TNS -181.4 ps, hold
-9.4 ps on the router's parasitics, above the -80 ps floor); its
detailed router read 30,919 violations after the first pass (run 30:
33,014).

It ran through: the round took 1 h 45 min, its detailed route 1 h 33
min (peak 37.0 GB), and left 19 markers after 8 passes (the 16 M4
markers at SRAM read pins among them). Extracted:

.. code-block:: text

   Final: setup WNS -73.0 ps, TNS -9336.2 ps (slow), hold WNS -9.7 ps, TNS -269.8 ps (fast)

against run 27's -70.1 ps, -40.0 ns and -11.2 ps (TNS -13.1 ps). The
total negative slack fell to a quarter, but the worst path (the stream
registers' lane selects into the syndrome bank, as before) is 2.9 ps
worse, hold misses at more endpoints, and slew misses at more pins (up
to 0.782 ns at ``ring/_08791_/A2``; run 27: 14 pins, up to 0.767 ns),
since the round's slew repair does not read the extracted parasitics.
Run 34 is not taken: run 27 stays the partition on record, its final
files put back in the build folder, run 34's kept under the cache. Its
routed figures were read from the flow's own reports; no sign-off run
was made of it.
