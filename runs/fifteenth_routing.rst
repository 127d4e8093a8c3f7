.. ------------------------------------------------------------------
.. fifteenth_routing.rst  ECO rounds on the routed partition and top
.. ------------------------------------------------------------------

======================================================================
ECO rounds on the routed partition and top: runs 55 and 56
======================================================================

Partition run 50 missed setup by 22.6 ps, hold by 5.4 ps at one scan
input and slew on the scan enable's nets (partition sign-off run 12).
Its first ECO round (run 53, ``fourteenth_routing.rst``) was not kept.
This record holds the next two attempts on the same layout, the
partition's third (run 55), the top's round on the new partition views
(run 56), and their sign-off runs. The RTL is unchanged (commit
c891197).

1. Run 50's misses, read again
==============================

Run 50's final database with its extracted parasitics, read in an
OpenROAD session with the flow's constraints (both corners):

* Setup: 86 endpoints under 0 ps, 230 under 10 ps, 551 under 20 ps.
  The worst path, ``ring/read_data[19][5]`` into
  ``bank/gen_lane[36].accumulator/sum[12]``, is launched at 424.5 ps
  through a ring clock gate and captured at 342.8 ps on the bank's own
  branch; its data part is 806 ps, about 600 ps of it in LVT cells
  (among them ``place7328``, a BUFx6f driving 31 pins in 91 ps).
* Hold: two endpoints under 0 ps at FF, ``scan_in[3]`` into the scan
  input of ``bank/gen_lane[47].accumulator/sum[3]`` (-6.5 ps in the
  flow's reading, -5.4 ps in sign-off's), whose leaf arrives 27 ps after
  the mean arrival that the port budget counts from, and
  ``ring/gen_macro[3].flip_select`` into
  ``ring/gen_macro[3].address[2]`` (-1.0 ps); 55 endpoints under 4 ps,
  808 under 10 ps.
* Slew: the pins over 0.32 ns are on two scan-enable nets, ``net3200``
  and ``net3179``, each a BUFx24 at x = 67 to 68 um driving 35 or 36 SE
  pins spread to x = 106 um. Only the pins beyond about 30 um from the
  driver read over the limit (0.32 to 0.36 ns at FF); the nearer ones
  read 0.03 to 0.30 ns. The centre of the sinks lies within 30 um of the
  driver, so the sink-buffer pass of the top would have put its buffer
  at the driver, and a BUFx8 there would only weaken the drive.
* ``repair_timing -setup -sequence vt_swap`` in that session took setup
  from -22.6 to +10.5 ps with 51 threshold-voltage swaps, which change
  no layout (the kit's L, R and SL twins share one).

2. A round that keeps the wiring, stopped twice
===============================================

Commit 8d10298's round, first with the touched nets' wiring removed
and every other net's wiring kept (run 46's and run 28's approach):
swaps as above, 21 hold buffers (SLVT BUFx2) on 20 endpoints at a 2 ps
margin, the far sinks of the two scan-enable nets on a BUFx8 each, and
45 nets to route. The detailed router's track assignment laid 391,377
vertical wires, all the nets that had guides, and its first pass read
1,483,439 violations at 30%. The global-route stage leaves every net's
guides in the database. With the guides of the 77,528 untouched nets
cleared, track assignment laid 246 vertical wires, but the first pass
read 1,480,822 violations at 30% again: markers of a few nanometres on
M3, each on one net, on the standing wiring (``bank/sum_next[1809]``,
``write/flip_select[1]``, ``net3102`` among the first). Both were
stopped. Keeping the wiring is not possible with this router on these
databases.

3. Partition run 55, one round on run 50
========================================

Commit 8d10298, ten threads: the round of section 2 at a 3 ps hold
margin, with every net's wiring removed and each net routed again on
its own guides from the global-route stage (the 75 new and touched nets
on guides from the round's incremental route; 77,588 nets had guides).

.. code-block:: text

   ECO: round 1, before: setup WNS -22.6 ps, TNS -621.6 ps (slow), hold WNS -11.2 ps, TNS -13.4 ps (fast)
   [INFO RSZ-0051] Resized 51 instances: 0 up, 0 up match, 0 down, 51 VT
   ECO: round 1, after the setup repair: setup WNS 10.5 ps, TNS 0.0 ps (slow), hold WNS -11.2 ps, TNS -13.4 ps (fast)
   ECO: round 1, 36 hold buffers on 35 endpoints in one pass
   ECO: net3200, 29 of its sinks beyond 20 um to eco1_slew_0 at (98.2, 208.6) um
   ECO: net3179, 28 of its sinks beyond 20 um to eco1_slew_1 at (94.5, 231.1) um
   ECO: round 1, 38 cells added, 75 nets rerouted (0 had wiring)
   ECO: round 1, wiring removed from all 77362 routed signal nets
   ECO: round 1, 77588 signal nets with guides
   ECO: round 1, 0 routing violations
   Final: setup WNS 6.2 ps, TNS 0.0 ps (slow), hold WNS -0.8 ps, TNS -1.4 ps (fast)

The detailed route read 29,021, 5,984, 5,315, 218, 19, 4, 2, 2 and 0
violations in 1 h 16 min (peak 38.5 GB). The flow's final report reads
setup +6.2 ps, where run 53's new global route had given -68.0 ps:
with the same guides the wires came back close to those on which the
swaps were chosen. Its hold report reads -0.8 and -0.6 ps at two data
inputs of ``ring/gen_macro[12].memory`` (a typical-only SRAM view with
a 50 ps hold time), and its electrical report one pin over the slew
limit, ``ring/gen_macro[16].enable``'s SE at 0.335 ns, on another
scan-enable net that read under the limit in run 50. Design area
24,867 um2 (run 50: 24,864 um2).

======================== ==================== ====================
Figure                   Run 50               Run 55
======================== ==================== ====================
Setup, extracted (flow)  -22.6 ps             +6.2 ps
Hold, extracted (flow)   -11.2 ps             -0.8 ps
Slew pins (flow report)  25                   1
Cells added              n/m                  38 (51 swapped)
Detailed-route passes    8                    9, 0 violations
======================== ==================== ====================

The hold buffers behind ``scan_in[0]`` and ``scan_in[3]`` move those
ports' arcs in the partition's views. At SS the setup arcs (rise and
fall) of ``scan_in[3]`` went from -270.7 and -281.0 ps to -240.0 and
-245.2 ps, and those of ``scan_in[0]`` from -245.3 and -258.7 ps to
-221.3 and -222.3 ps; their hold arcs fell by 27 to 52 ps. No other
arc of the SS and FF views moved by more than 3 ps.

4. Partition sign-off on run 55
===============================

``signoff run signoff/fec_iteration.toml --record`` on run 55's final
database and GDS (partition sign-off run 13), with run 50's pending
rows still in place:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 367 s
   PASS  drc          3 of 3 items passed, 536 s
   OPEN  electrical   7 of 13 items passed, 760 s
         fail slew/func/SS: 1 pins over; worst ring/gen_macro[16].enable$_SDFF_PN0_/SE 0.3217 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst ring/gen_macro[16].enable$_SDFF_PN0_/SE 0.3347 ns (at most 0.32)
   FAIL  slack        34 of 41 items passed, 760 s
         fail pending/setup/func/SS: nothing fails under the pending row fec_iteration:slack:setup/func/SS: remove the row
         fail hold/func/FF: -0.000833 ns (at least 0), ring/gen_macro[12].flip_select$_SDFF_PN0_/QN to ring/gen_macro[12].memory/macro/wd_in[21]; 2 of 19534 endpoints miss, by 0.001386 ns in all
   PASS  ir           2 of 2 items passed, 1731 s
   PASS  routing      5 of 5 items passed, 2250 s
   SIGNOFF FAIL fec_iteration (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup passes (+6.2 ps), and so does hold at ``scan_in[3]`` and at every
corner but FF. Two misses are left:

* hold -0.8 ps at FF at ``wd_in[21]`` and ``wd_in[15]`` of
  ``ring/gen_macro[12].memory``. The launching flop
  ``ring/gen_macro[12].flip_select`` is clocked at 221.6 ps, and
  ``ring/place10693`` (a BUFx6f with 83 loads) and two gates bring the
  data to the SRAM at 306.2 ps; the SRAM's clock comes at 254.4 ps
  through ``clkbuf_macro_3`` (a BUFx4 driving 25.2 fF, 58.3 ps), and its
  typical-only view, derated, asks 50 ps of hold. In run 50 the SRAMs'
  worst data inputs met hold by 0.1 to 1.4 ps in the flow's reading
  (``ring/gen_macro[12].memory``'s ``wd_in[24]`` by 1.1 ps), with no
  room for new wires. No
  slower twin of those cells is in the flow's libraries (LVT and SLVT
  only), so a threshold-voltage swap cannot add the delay.
* slew 0.322 ns (SS), 0.324 ns (TT) and 0.335 ns (FF) at the SE pin of
  ``ring/gen_macro[16].enable``, 60 um from ``wire3211``, the BUFx24
  at (72.2, 180.4) um that drives its scan-enable net (35 pins, the
  others at most 0.314 ns in the flow's reading). The pin read under
  the limit in run 50; the route of run 55 laid the net anew on its old
  guides. A stronger driver does not help a pin behind 60 um of wire.

Both need a cell and a route: a hold buffer at the SRAM's inputs, and a
buffer for the far pin. On this partition every such round routes all
nets again (section 2), about 1 h 15 min of detailed routing. Those
rows stand pending, with the three attempts named; the stale rows of
run 50 were removed. Partition sign-off run 14, on the same layout with
the pending file brought up to date, is below.

``make scan-shift-iteration`` on run 55's final database:
``scan_shift: fec_iteration shifts through 4 chains, 263 s`` (every
chain measured at its length, every bit right).

5. Top run 56, threshold-voltage swaps on run 54
================================================

With run 55's views, the top's routed run 54 read setup -17.5 ps at two
endpoints, the partition pins ``u_iteration0/scan_in[3]`` and
``scan_in[0]``, whose setup arcs the partition's hold buffers had
raised. The top's ECO stage (commit ba1f5bb) made threshold-voltage
swaps alone and routed nothing:

.. code-block:: text

   ECO: round 1, before: setup WNS -17.5 ps, TNS -17.7 ps (slow), hold WNS 2.9 ps, TNS 0.0 ps (fast)
   [INFO RSZ-0051] Resized 10 instances: 0 up, 0 up match, 0 down, 10 VT
   ECO: round 1, after the setup repair: setup WNS 10.5 ps, TNS 0.0 ps (slow), hold WNS 2.9 ps, TNS 0.0 ps (fast)
   ECO: round 1, 0 cells added, 0 nets rerouted (0 had wiring)
   ECO: round 1, no net lost its wiring, no detailed route
   Final: setup WNS 13.8 ps, TNS 0.0 ps (slow), hold WNS 2.9 ps, TNS 0.0 ps (fast)

The ten cells are BUFx2 on the two ports' input paths (``hold5354``,
``hold5355``, ``hold7021``, ``hold7022``, ``hold7025``, ``input2386``,
``input2389``, ``route_port_hold_127226``, ``route_port_hold_87222``
and ``route_port_hold_97223``), now SLVT; the instance lines of the
netlists of runs 54 and 56 differ in those ten masters alone. The round leaves the wiring, the die and the design
area (197,867 um2) as they were, and the GDS was merged again with run
55's partition GDS.

6. Flat timing of run 56 with run 55
====================================

``scripts/flat_timing.py`` on run 56's top netlist and parasitics with
run 55's partition netlist and parasitics, one mode and corner at a
time (four threads):

.. code-block:: text

   func   slow            6.2         10.4
   func   fast          165.6         -0.8
   shift  slow          539.9         21.3
   shift  fast          712.4         -0.8

The two failing corners read the partition's own SRAM-input hold miss
(``u_iteration0`` to ``u_iteration2``,
``ring/gen_macro[12].memory/macro/wd_in[21]``, -0.83 ps); setup meets
in both modes at both corners.

Partition sign-off run 14, the same command on the same layout with
the pending file brought up to date:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 31 s
         error run: the bench did not start: prlimit: failed to execute /var/cache/spurrite-fec/build/signoff/fec_iteration/mutants/bench0/test=groups.sh: Text file busy
   OPEN  electrical   7 of 13 items passed, 804 s
   OPEN  slack        34 of 36 items passed, 804 s
   PASS  routing      5 of 5 items passed, 2331 s
   SIGNOFF FAIL fec_iteration (not signed off): 25 passed; failed: mutants; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack and electrical checks are open only on the two pending misses.
The mutant check did not run: the operating system refused to start
the bench script it had just written (``Text file busy``), in run 14
and not in run 13 on the same commit and RTL, where it passed (2 of 2
items). A check that cannot run fails, and run 14 stands as recorded.
Partition sign-off run 15, the same command again:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 257 s
   OPEN  electrical   7 of 13 items passed, 957 s
   OPEN  slack        34 of 36 items passed, 958 s
   PASS  routing      5 of 5 items passed, 2477 s
   SIGNOFF OPEN fec_iteration (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes but slack and electrical, which are open on the two
pending misses alone (hold -0.8 ps at FF, one slew pin).

7. Run 56's swapped nets lost their wiring; top run 57
=====================================================

The top's sign-off run on run 56 (started with ``--record``) failed its
LVS check after 1,338 s and was stopped, so that it wrote no record:

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 1338 s
         fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 717.054 111.897 um, on M2 at 721.056 151.083 um
         fail opens: 14 of 23282 nets open: scan_in[0] (hold7025/A on M1 at 137.952 2.358 um does not reach port scan_in[0]), scan_in[3] (hold7021/A on M1 at 145.081 2.358 um does not reach port scan_in[3]), net7022 (hold7025/Y on M1 at 138.114 2.394 um does not reach hold5400/A), ... and 9 more

The 14 open nets are those of the ten swapped cells. In run 56's final
DEF ``net7022`` has no wiring, where run 54's routes it on M1 to M3:
the incremental global route of the round's session removes the wiring
of every net whose cell changed master, twins included. A plain
OpenROAD session, which runs no global router, swapped a BUFx2 of the
partition to its SLVT twin and kept both nets' wires. From commit
bbf19f0 the top's round writes its swaps to a list and applies them
in a session of its own to the stage's input, whose wiring stands
(``flow/vt_apply.tcl``); run 57 is that round on run 54.

Run 57, the top's ECO stage at commit bbf19f0 on run 54 with run 55's
views:

.. code-block:: text

   ECO: round 1, before: setup WNS -17.5 ps, TNS -17.7 ps (slow), hold WNS 2.9 ps, TNS 0.0 ps (fast)
   ECO: round 1, after the setup repair: setup WNS 10.5 ps, TNS 0.0 ps (slow), hold WNS 2.9 ps, TNS 0.0 ps (fast)
   ECO: 10 threshold-voltage swaps written to build/fec_decoder/5_4_eco.vt_swaps.txt
   ECO: 10 threshold-voltage swaps applied to build/fec_decoder/5_3_fill.odb, its wiring kept
   Final: setup WNS 10.5 ps, TNS 0.0 ps (slow), hold WNS 2.9 ps, TNS 0.0 ps (fast)

The NETS section of run 57's final DEF is the same as run 54's, line
for line, and its COMPONENTS section differs in the ten swapped masters
alone. The flow's final electrical report lists no violator. Run 56's
final read setup +13.8 ps on the nets that had lost their wires.

Flat timing of run 57 with run 55 (four threads, one mode and corner at
a time):

.. code-block:: text

   func   slow            1.5         10.4
   func   fast          160.7         -0.8
   shift  slow          539.9         21.3
   shift  fast          712.4         -0.8

With the swapped cells' nets wired again, the worst setup path is the
top's ``scan_in[0]`` into ``u_iteration0/bank/hold[31][24]``'s scan
input (+1.5 ps), then ``scan_in[3]`` into
``u_iteration0/bank/gen_lane[47].accumulator/sum[3]`` (+2.7 ps). The
fast-corner misses are the partition's own SRAM-input hold.

8. Top sign-off on run 57, recorded
===================================

``signoff run signoff/fec_decoder.toml --record`` on run 57's final
database and GDS, with run 55's views and GDS for the partitions:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1246 s
   PASS  electrical   13 of 13 items passed, 1810 s
   PASS  slack        45 of 45 items passed, 1810 s
   FAIL  macros       10 of 11 items passed, 1974 s
         fail lef/fec_iteration: 1 differences from the LEF that the layout was made with: the obstructions on M6
   PASS  ir           2 of 2 items passed, 2307 s
   PASS  drc          3 of 3 items passed, 2365 s
   PASS  routing      6 of 6 items passed, 2700 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL fec_decoder (not signed off): 27 passed; failed: macros; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Timing (setup +6.9 ps, hold +2.9 ps, both modes, every corner), slew,
LVS, DRC,
routing and the drop pass; power 849.10 mW. The macro check fails
because the top was placed and routed on run 50's partition LEF, and
run 55, which routed every net of the partition again, has other M6
wires and so other M6 obstructions in its LEF. The merged GDS passes
DRC and LVS, but the top's layout must be made on the LEF it is
signed off with: the next step is the top built again on run 55's
views (``make`` at this commit does so from the top's floorplan). The
levels check is open while the partition's own run is ``OPEN``.
