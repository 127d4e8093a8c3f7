.. ------------------------------------------------------------------
.. ninth_routing.rst  run 36 of the top and its sign-off; the
.. partition's setup miss read down to its placement
.. ------------------------------------------------------------------

======================================================================
The top without hold or clock-slew misses; why the bank's lanes are slow
======================================================================

The build folder survived since the last session; run 27 is still the
partition in it.

1. Run 36: the top on run 35's changes, routed
==============================================

Run 36 is the top from its tree to GDS with commit 624917c (run 35's
changes: a 30 ps hold margin at global route on paths from the
partitions' outputs and into macro pins, clock wires buffered past
60 um, leaf pads kept out of the framer bands), on run 27's views, by
``make -o build/fec_iteration/6_final.odb -o build/fec_iteration/6_final.gds
build/fec_decoder/6_final.gds`` (the partition's stages are stale against
the scripts, so its final files are held). It took 31 minutes. Up to
global route it repeated run 35 to the figure:

.. code-block:: text

   Timing: setup WNS 21.0 ps, TNS 0.0 ps (slow), hold WNS 9.9 ps (fast)      (tree)
   Route: 431 hold buffers on 412 endpoints of block and macro paths in one pass (margin 30.0 ps)
   Timing: setup WNS 17.4 ps, TNS 0.0 ps (slow), hold WNS 10.0 ps (fast)     (global route)
   Route: 4 violations after 10 passes
   Final: setup WNS 10.1 ps, TNS 0.0 ps (slow), hold WNS 5.6 ps, TNS 0.0 ps (fast)

Extracted, the top meets setup and hold (run 31: +12.0 and -4.6 ps)
and its electrical report lists no violator. The detailed router left
4 markers after 10 passes: three M6 shorts of clock pads' nets against
the framer bands' blockage, two near (712.7, 124.3) um beside the
output stage and one at (30.1, 173.0) um, and one M6 spacing marker
between ``clear_uncorrectable[3]`` and partition 0's pin at
(42.1, 33.5) um. Read here on the database: the west short lies on the
leaf of 20 of the ingress's ``stream_data`` registers, a vertical run at
x = 30 um from y = 134 to 183 um, across the band at y = 168.9 to
176.9 um (the bands are M6 blockages across the whole die, 8 um tall).
The pad itself (``clkpad_332640`` at y = 163.1 um) stands outside the
band; the leaf's wire crosses it, and the router landed a via between
M5 and M7 in it. Keeping the pads out of the bands does not keep the
leaves' wires out of them.

``runs/fec_decoder_routed.png`` is now run 36 (drawn by
``flow/image.tcl``, view ``routed``).

2. Top sign-off on run 36
=========================

``signoff run signoff/fec_decoder.toml -j 8 --record``, alone on the
machine, 58 minutes:

.. code-block:: text

   SIGNOFF FAIL fec_decoder (not signed off): 25 passed; failed: routing, slack, clocks; open: levels

* ``slack`` and ``clocks`` failed only on their pending rows: nothing
  fails any more under the six hold rows (func and shift, SS, TT and
  FF) nor the two clock-slew rows, which were written on run 31. The
  rows are removed. Sign-off's figures: setup +5.7 ps, hold +5.6 ps.
* ``routing`` failed on the new marker (M6 spacing, no row) and on the
  shorts' row, whose text named run 31's nets. Both rows are written
  again from this run.
* ``ir`` passed: VDD 0.80% (5.61 mV), VSS 1.04% (7.27 mV), each
  partition at its own run's 206.5 mW; power 855.1 mW.
* DRC, LVS, electrical, crossings and the rest passed (25 in all);
  ``levels`` is open, since the partition's own run is OPEN.

The figures went to ``runs/signoff.csv`` (``--record``).

3. The partition's setup miss, read down to its placement
=========================================================

Read here in OpenROAD sessions of our own on sign-off's copy of run
27 with its slow-corner parasitics and the functional SDC (scripts not
kept in the repository; the figures are from their logs):

* All the failing endpoints are the syndrome bank's accumulators: of
  the 2,009, the 1,984 ``sum`` registers of the 64 lanes. By start
  point, the worst path into them is -70.1 ps from the upper half's
  lane selects (``stream/accumulate_high_select``), -47.4 ps from the
  lower half's, -30.5 and -22.4 ps from the rotation amounts
  (``accumulate_*_group``), +6.5 ps from the SRAM read registers, and
  +150 ps or more from the position powers and the lower half's data.
* Each slow path has two or three long nets of high fanout: a lane
  select (one bit to 64 AND gates of the row select, a BUFx6f driving
  32 of them, 100 ps into the next gate), a rotation bit (a BUFx10
  driving 64 loads, 131 ps into the next gate), and the lane's input
  bit inside the bank (a BUFx10 driving 31 loads, 100 ps into the next
  gate).
* The last of these is placement. A lane's accumulator has some 390
  cells of 56 um2 in all; the bounding box of each lane's cells on run
  27's placement has a half perimeter of 39 to 203 um, median 155 um
  (lane 35 spans y = 76 to 229 um). Each lane shares the broadcast
  position powers (217 nets of fanout 64) and the read-out multiplexer
  with every other lane, and the wire-length-driven placement lays the
  bank out by bit rather than by lane.

The requirements fix the accumulate as one cycle from a registered SRAM
read (row select and GF(2^10) update), so the path cannot be cut by a
register. What is left is placement and fanout.

4. Placement trials on the bank's lanes
=======================================

Each trial starts from run 27's scanned floorplan (``2_6_scan.odb``),
runs the stage's global placement with one change and then
``flow/place.tcl`` unchanged, four threads, in a folder under the
cache. The lane spread is the median half perimeter of the lanes'
bounding boxes; timing is the placement stage's own line (ideal
clocks).

========= ============================================================ ================ =========
Run       Change at global placement                                   Lane spread um   Setup ps
========= ============================================================ ================ =========
27        none (the stage as it is)                                    155.1            +29.4
37        timing-driven net weights up to 5 (1.9), 70 ps more setup    157.5            +24.2
          uncertainty during global placement
38        weight 8 on the 576 nets whose loads lie in one lane         155.1            +29.4
40        each lane's cells fenced in a box of 10.5 by 10 um, an       128.4            +29.3
          8 by 8 grid in the south part of the partition (x 30 to
          126 um, y 4 to 96 um)
41        each lane fenced in a box of 11 by 8.5 um, a 5 by 13 grid    89.4             +18.6
          in the centre channel (x 50 to 110 um, y 56 to 173 um),
          lanes given the slots nearest their place in run 27
========= ============================================================ ================ =========

Neither moved the lanes. The timing-driven weighting read the same
worst slack (-460 ps) at both of its iterations whatever the
uncertainty, so the lanes' nets were not the ones it weighted; and run
38 placed exactly as run 27, so the global placer does not read the
database's net weights.

A global-route trial on run 27's routed-tree database with the router's
``-critical_nets_percentage 10`` (run 39) gave the same figures to the
tenth of a picosecond as without it (setup -26.4 ps, TNS -0.25 ns,
hold +2.0 ps on the router's parasitics, 48 failing endpoints): the
option changed nothing here.

Runs 40 and 41 fence each lane with a region of the database (the
global placer places each region's group inside it). The lanes' own
cells stay in their boxes; what widens the spread figure are the
buffers that the placement's repair puts on the lanes' input nets
outside the fences. Since the placement stage repairs every path to
its 30 ps margin, its own line does not tell the trials apart; each
placed database was therefore timed again in a session of our own on
placement parasitics, ideal clocks, with the setup uncertainty raised
by 40 and 80 ps:

========= ========================== ========================== ==========================
Run       +0 ps: WNS, failing        +40 ps: WNS, TNS, failing  +80 ps: WNS, TNS, failing
========= ========================== ========================== ==========================
27        +29.4 ps, 0                -10.6 ps, -0.44 ns, 148    -50.6 ps, -49.9 ns, 2,454
40        +29.3 ps, 0                -10.7 ps, -0.56 ns, 166    -50.7 ps, -72.5 ns, 3,345
41        +18.6 ps, 0                -21.4 ps, -0.72 ns, 139    -61.4 ps, -44.2 ns, 2,466
========= ========================== ========================== ==========================

Run 40 is worse: compact lanes far from the assembly move the long
wire onto the assembly's outputs. Run 41 lowers the total at +80 ps by
a tenth but its worst path by 11 ps (a lane select into the bank's
``hold`` registers, which are outside the fences). Neither is taken.
The lanes' own wiring is not what limits the path: the lane selects
and rotation bits, each fanning out to 64 gates of the row select and
the rotation across the assembly, remain, and those are register
fanout, which the tools here do not duplicate. Duplicating the select
and rotation registers in the RTL (the requirements fix the cycle, not
the fanout) is the next candidate; it needs a reason from a report
under the RTL freeze, which section 3 gives, and has not been made. A test of Yosys here (a throwaway module, not
kept) showed that it merges registers of the same inputs, whatever
``keep`` attribute the SystemVerilog reader is given on their wires or
processes, and keeps them apart only with ``keep`` set on the cells
themselves in the synthesis script.
The trials' scripts live with their folders under the cache and are
not in the repository.

5. Run 42: the top's clock nets routed without M7
=================================================

Since each of run 36's shorts was the M6 landing of a via between M5
and M7 inside a band, run 42 routed the top's clock nets on M4 to M6
(a setting of the routing stages, uncommitted) from run 36's tree, by
the same make command, while runs 40 and 41 placed. The global route
read setup +16.3 ps and hold +9.0 ps (394 hold buffers on 308 block
and macro endpoints, 226 on 141 input-port endpoints); the detailed
router left 2 markers after 10 passes in 27 minutes (peak 18.3 GB),
two of the three M6 shorts on the same nets as before
(``clkpadnet_332637`` at (30.1, 173.0) um, ``clkpadnet_5963200`` at
(713.5, 124.6) um), so those M6 shapes in the band are not only via
landings from M7. Extracted:

.. code-block:: text

   Final: setup WNS -27.4 ps, TNS -27.4 ps (slow), hold WNS -15.6 ps, TNS -261.5 ps (fast)

Setup misses at ``scan_out[0]`` from partition 3, and hold at several
endpoints, worst from the reset registers into the counters' hold
registers (-8.8 ps in the report's first group). Run 42 is not taken:
the change is reverted, run 36's routed files are put back in the
build folder (its logs were overwritten by run 42's; run 42's files
are kept under the cache), and the top's sign-off on run 36 stands.
