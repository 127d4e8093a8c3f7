.. ------------------------------------------------------------------
.. third_routing.rst  detailed routing to GDS and first sign-off run
.. ------------------------------------------------------------------

=====================================================
Detailed routing to GDS and the first sign-off run
=====================================================

1. Detailed routing in stages
=============================

The partition's detailed route of run 8 took about seven hours on eight
threads and wrote nothing before its end, so the end of a session lost
it. The router now stops after a set number of passes and writes its
database (``5_2_route``, ``detail_route_passes`` in the settings'
section ``Detailed``): 8 passes at the partition and 10 at the top,
where run 8 and run 9 had reached 16 and 11 violations. Fill follows in
a stage of its own (``5_3_fill``), then an ECO stage for timing
(``5_4_eco``, off at both levels for now, section 4) and the final
stage. The final stage now writes its database, DEF and netlist ahead
of extraction, which drops the router's patches from the wiring.

The kit's technology LEF has no antenna rules and its library no diode
cell, so ``check_antennas`` runs after detailed routing and reports
nothing, and there is no antenna repair. Sign-off's antenna check reads
N/A for the same reason.

OpenROAD reads its script as it runs, a line at a time. A comment that
was added to ``detail_route.tcl`` while both levels routed made the
top's stage read on past its old end, after it had written its
database; the stage then failed, and make deleted the database (run 11
below, 3 hours 20 minutes). The partition's was saved by putting the old
text back before its router ended. Each stage now runs a copy of its
script from its log folder.

Fill stopped at first on the partition with DPL-0050 (no fillers for
SLVTN), since its repairs use SLVT cells. Fill is now taken in each
threshold-voltage flavor that the design uses (``_L`` and ``_SL``). The
GDS stream stopped on a duplicate macro, since KLayout reads every LEF
in the DEF's folder and the partition's folder also holds its
abstracts. The DEF is now streamed from a folder of its own.

2. Partition (run 10)
=====================

Run 10 took run 8's global route (``5_1_route``, commit f68e303) through
detailed routing, fill, final extraction, GDS and views at commit
c5c73d2 and later (flow changes only). On eight threads the passes gave
the same counts as run 8:

.. code-block:: text

   Pass   Minutes   Violations
   0      41        23,799
   1      68         4,838
   2      51         4,020
   3      29           115
   4       4            32
   5       3            16
   6       3            16
   7       7            16

The stage took 3 hours 25 minutes and peaked at 31.7 GB. The 16 left
are all metal spacing on M4, one at each of 16 SRAMs, between the
macro and one of its read-data nets, at the same place on each macro:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:ring/gen_macro\[4\].memory/macro net:ring/macro_read\[1088\]
           bbox = (17.7760, 224.3040) - (17.8000, 224.3520) on Layer M4

They are for an ECO on the routed database. The final stage, on the
extracted layout, read:

.. code-block:: text

   Final: setup WNS -105.4 ps, TNS -39380.2 ps (slow), hold WNS -15.3 ps, TNS -154.7 ps (fast)

Setup is 29 ps worse than at global route (-76.3 ps), on the same
clock-gate enables (``stream/plan_next`` to the flip queue's gates,
``write/rmw_valid`` to the write-back's and ring's gates) and the
syndrome bank's holding copy. Hold misses by up to 15.3 ps at the SRAM
address and write-data pins, which are clocked ahead of their
registers. Fill took 739,039 cells; the design area is 24,639 um2 (52%).

The GDS (179 MB, the SRAMs empty as the kit has no layout for them),
the abstract and the three Liberty views (one corner a session) were
built. The own M6 check reads the routed abstract:

.. code-block:: text

   m6_free: PASS, 1654 of 4834 M6 tracks free (34.2%) in 13 bands of 7.5 um or more

.. image:: fec_iteration_routed.png

The picture (``make routed-images``) shows M2 to M7: the M6 wiring
(orange) over the SRAM columns between the free bands, and the channels
and logic below the columns.

3. Top (runs 11 and 12)
=======================

Run 11 took run 9's global route through detailed routing on six
threads: 6,183, 1,417, 1,048, 196, 144, 93, 15, 11 and 11 violations,
then 3 after the tenth pass, which alone took 33 minutes. Its database
was lost as section 1 tells. Run 12 repeated it on ten threads, which
the Makefile pins for this stage alone, and gave the same counts pass
for pass in 2 hours 39 minutes (peak 14.1 GB):

.. code-block:: text

   Pass   Minutes   Violations
   0      22        6,183
   1      31        1,417
   2      15        1,048
   3      11          196
   4       7          144
   5       9           93
   6      16           15
   7      10           11
   8      10           11
   9      25            4
   end     5            3

The three left are shorts on M6 between clock nets and an obstruction:
two on the output stage's clock (``clknet_0_u_output/_3393_`` and
``clknet_3_6_0_u_output/_3402_``, at x = 708 um, y = 125 um) and one
on a padding net of the leaf balancing (``clkpadnet_2092600``, at
x = 3 um, y = 101 um).

Fill, the ECO stage (off) and the final stage followed. The final
stage times the top with the partition's views after its tree, on
placement parasitics inside the partition, and read:

.. code-block:: text

   Final: setup WNS -109.1 ps, TNS -4959.0 ps (slow), hold WNS -26.9 ps, TNS -541.8 ps (fast)

The worst setup paths are the counters' accumulation
(``held_corrected`` to ``count`` of iteration 1's corrected-bit
counter); the worst hold paths are in the counters (``held_valid`` to
``held_uncorrectable``, -26.1 ps) and from the spine into partition 2
(-13.0 ps). The top has 18,023 cells (0.4% SLVT). Its GDS (325 MB)
holds the partition's GDS four times.

.. image:: fec_decoder_routed.png

The picture shows the four partitions (hatched, their abstract), the
M7 signal and grid layers over them, the ingress and FIFO at the west
edge, the output stage at the east edge and the trunk and counters in
the south zone.

4. ECO on a routed database
===========================

The ECO stage (``flow/eco.tcl``) extracts the routed database, repairs
on those parasitics inside ``global_route -start_incremental``,
legalizes, removes the wiring of each net whose cells were added,
resized or moved, ends the incremental route and routes in detail. It
is off (``eco_rounds 0``) at both levels, since the probes below did
not yet show a round that routes cleanly.

On a small ORFS design (``gcd``) read back from its routed database,
``repair_timing`` stopped with RSZ-0074 (no global route to one pin of a
net) whether or not the design was routed globally again first, and
crashed in the global router's net callback without an incremental
route. On the top's global-route database (run 9) the repair itself
worked: 73 cells resized and 55 hold buffers took setup from -68.9 ps
to +10.2 ps and hold from -12.3 ps to +10.0 ps on global-route
parasitics. The incremental route's end then stopped with GRT-0183
(heap underflow) on a scan-hold net of two adjacent cells in a channel,
and a full route in its place left setup at -153.4 ps.

5. First sign-off run of the partition
======================================

``signoff run signoff/fec_iteration.toml --record -j 5`` ran in full on
run 10's final database and GDS (commit d6fb5a6, started 18:03, 61
minutes). Its verdict was ``SIGNOFF FAIL``, with 19 checks passed,
8 failed and 7 not applicable. The checks are listed below.

============ ====== ==============================================================
Check        Result Figure or reason
============ ====== ==============================================================
lock         PASS
design       PASS
bench        PASS
coverage     PASS
mutants      ERROR  the first mutant bench did not start (prlimit: Text file busy
                    on the run's own script); alone, the check passed
size         PASS   64,597 cells at synthesis
structure    FAIL   unread inputs ``in_sor`` and ``scan_mode`` not listed; now
                    listed with their reason, and passing alone
crossings    PASS
equiv        PASS
gatesim      PASS
lvs          PASS   metal and vias traced to the cells' pins (no LVS deck)
placement    PASS
grid         PASS
macros       PASS
power        PASS   202.5 mW
electrical   FAIL   slew up to 1.595 ns on 195 pins (a tie cell with 128 loads);
                    78 ports without a buffer
parasitics   PASS
slack        FAIL   setup -105.4 ps (1,694 endpoints), hold -15.3 ps (34)
corners      PASS
rtl          FAIL   2,647 of 6,989 registers differ (names, see below)
ir           FAIL   1.26% on VDD and 1.21% on VSS, against 0.5%
exceptions   PASS
constrained  PASS
clocks       FAIL   port skew 55.7 ps (6 of 289 port registers), clock slew
                    171.9 ps at 21 gated clock pins
sdc          PASS
routing      FAIL   16 M4 spacing markers at the SRAMs (section 2)
drc          PASS   100 of 496 windows, stock markers aside
antenna      N/A    no antenna rules in the kit
============ ====== ==============================================================

The ``rtl`` failure is one of names, not of function. The coarse
synthesis script's ``memory_share`` merged the fixed-address writes of
the written register arrays into wide words (``bank.hold`` from 64
words of 31 bits to 8 of 248, ``ring.read_data`` from 20 of 64 to 5 of
256), and the flops took the wide word's indices, so the check paired
them with the wrong RTL bits. In the synthesized netlist all 3,264 of
those flops take their data from exactly the bit that the mapping
predicts, and with only their names changed the check passed on that
netlist. ``equiv`` (final against synthesized) and ``gatesim`` passed.
The fix maps the written arrays to flops as the RTL is read; it is on
the branch ``synth-array-names``, whose synthesis passed the ``rtl``
check at 64,591 cells. It has not been run through layout.

The IR drop is worst in the channels of the west column of SRAMs
(x 0 to 40 um, y 140 to 260 um in 20 um tiles, 5.7 to 8.9 mV against
3.5 mV), where the SRAMs' clock buffers sit on short rows between
macros, away from the M5 straps that feed the rails. East of x = 60 um
the worst is 5.2 mV, still over the 3.5 mV that 0.5% allows, so the
grid as a whole needs more metal, not only the channels.

The slew failure comes from one tie-low cell (``bank/_4487_``) that
drives the B inputs of 128 AND gates across the 64 syndrome
accumulators, since synthesis keeps the hierarchy and so the constant
is not propagated into the instances. The flow repairs no tie fanout
and buffers no port yet.

Every failed item was then put in ``signoff/pending`` with its figure,
and the two unread inputs were listed under ``[[allow]]`` with their
reason. The same command ran again on the same layout (started 19:05,
68 minutes beside the top's detailed route) and ended in
``SIGNOFF OPEN``: 21 checks passed, and ``rtl``, ``routing``, ``ir``,
``slack``, ``clocks`` and ``electrical`` failed only on their pending
items. ``mutants`` passed with the seven survivors that
``tb/README.rst`` already explains, so its row was taken off the list;
the first run's failure to start a bench stays noted here. Both runs
wrote the same main figures to ``runs/signoff.csv``.

6. Sign-off of the top, in part
===============================

A full sign-off run of the top did not fit in the session: the DRC deck
alone would run on a fifth of the top's windows, against the 100 that
took most of an hour at the partition. The layout and timing checks
ran instead (``--only``, so no sign-off verdict, ``build/signoff_try``),
on run 12's final database with the routed partition's views. Their
results are below.

============ ====== ==============================================================
Check        Result Figure or reason
============ ====== ==============================================================
equiv        PASS
structure    PASS
placement    PASS
grid         PASS
macros       FAIL   the top was built with the partition's abstract from after
                    its tree, which differs from the routed abstract in its
                    obstructions (10 differences)
electrical   FAIL   slew 0.485 ns on 234 pins (the output stage's queue
                    inputs); 8 ports without a buffer (``rx_rst_n``, the scan
                    ports)
parasitics   PASS
slack        FAIL   setup -109.1 ps (112 endpoints, the counters' accumulation);
                    hold -53.8 ps at SS and -32.1 ps at FF (34 to 44 endpoints,
                    the partitions' count outputs into the counters); removal
                    -153.2 ps in ``shift`` from ``core_rst_n`` to the core
                    reset synchronizer (4 endpoints)
corners      PASS
constrained  PASS
clocks       FAIL   port skew 45.6 ps against 45.5 ps (1 of 133); clock slew
                    80.4 ps at 44 of 3,029 pins (the output stage)
exceptions   PASS
sdc          PASS
routing      FAIL   the 3 M6 shorts of section 3
levels       OPEN   the partition's run is open on its pending items
antenna      N/A    no antenna rules in the kit
============ ====== ==============================================================

The run took 53 minutes and ended ``SIGNOFF FAIL fec_decoder (not
signed off): 9 passed; failed: macros, routing, slack, clocks,
electrical; open: levels``, with the function, logic, power, IR and
deck checks not run.

The hold misses into the counters were read with the routed
partition's views; the top's own final stage, with the views from after
the tree, read -26.9 ps at FF. Why the two differ was not traced. The
top must in any case be placed and routed again with the routed
partition's abstract before its full run, or ``macros`` fails.

7. Partition on the branch ``synth-array-names`` (run 13)
=========================================================

Run 13 took the partition from synthesis to global route on the branch
``synth-array-names`` (commit aca6458): written register arrays mapped
to flops as the RTL is read, a tie cell for each tie load, and a buffer
at every port. Placement needed the ties and port buffers ahead of the
parasitics estimate (EST-0104 otherwise). It read, against runs 7 and
8 of the same stages on ``main``:

================================ ===================== =====================
Stage                            Runs 7 and 8          Run 13
================================ ===================== =====================
Placed, ideal clocks             +9.0 ps               +17.3 ps, 63,616 cells
After the tree                   -128.5 ps (-32.6 ns)  -70.0 ps (-3.1 ns),
                                                       75,745 cells
Global route, after repair       -76.3 ps (-9.7 ns)    -18.4 ps (-0.14 ns)
Hold at global route             -8.6 ps               -9.4 ps
Global-route overflow            0                     0
================================ ===================== =====================

Why setup improved this much was not traced. Run 13's detailed route
has not run.
