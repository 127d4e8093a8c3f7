.. ------------------------------------------------------------------
.. release_notes.rst  release 1.0 of the decoder
.. ------------------------------------------------------------------

=================================
Spurrite-FEC release notes, 1.0
=================================

1. Release
==========

Release 1.0 is the receive CI-BCH decoder ``fec_decoder`` for one OTU4
port in ASAP7 at 1.1 GHz, with its four hardened ``fec_iteration``
partitions, built on the memory release that withdraws the
``fakeram_256x128`` macro. Each ring row is held in a pair of
``fakeram_256x64`` macros, 82 macros in all. The release holds the RTL
and both testbenches, the constraints of both modes, the flow scripts
from synthesis to GDS, the sign-off configurations, the run records,
and the hand-off views that ``make handoff`` writes (GDS, LEF and
Liberty of the partition, both levels' netlists, SPEF and SDC).

The block is not signed off. The layout of the release is partition run
55 and top run 57. Run 55 is one ECO round (commit 8d10298) on the
routed database of partition run 50, which was built from synthesis on
commit c891197. Run 57 is one ECO round (commit bbf19f0) on the routed
database of top run 54, with run 55's views: ten BUFx2 cells on the
top's input paths of ``scan_in[0]`` and ``scan_in[3]`` take their SLVT
twins, and every wire of run 54 stands. Partition sign-off run 15, the
partition's sign-off run on run 55, ended in ``SIGNOFF OPEN`` with 26
checks passed, DRC, LVS, routing, equivalence, gate simulation,
mutants, the drop, power and the outline goal among them. The partition
meets setup (+6.2 ps); its hold at the fast corner (-0.8 ps) and the
slew at one pin are open on their pending rows.

The top's sign-off run on run 57 (recorded) ended in ``SIGNOFF FAIL``
with 27 checks passed, slack (setup +6.9 ps, hold +2.9 ps), electrical,
LVS, DRC, routing and the drop among them. It fails the macro check:
the top was laid out on run 50's partition LEF, and run 55's LEF has
other M6 obstructions, so the top must be built again on run 55's views.
The top's other figures below are those of the top's sign-off run on
run 54, on run 50's views, whose wiring run
57 keeps. A first round on run 54 (run 56) lost the wiring of the
swapped cells' 14 nets, and its sign-off run, stopped after its LVS
check found them open, wrote no record. The run on run 54 ended in
``SIGNOFF FAIL`` with 24 checks passed. Its timing passes in both modes
at every corner (setup +11.3 ps, hold +2.9 ps), and crossings, clocks,
the drop and the outline goal pass. It finds no routing marker, no DRC
error, no LVS short and no pin over the slew limit. Its routing, DRC,
LVS and electrical checks failed only on stale pending rows, which have
been removed. The check of the levels stays open while the partition's
own sign-off run is not a pass. Each figure below names the run that it comes
from. A figure that was not measured again on the layout of the release
names the earlier run that made it.

The documents of the release are the Spurrite-FEC receive decoder
specification (with the rebank and port arbitration in its section 10),
the Spurrite-FEC interface, the integration notes and the design review.

2. Targets and measured figures
===============================

The targets are the customer's, at SS, 0.63 V and 100 C with OCV for
setup and at FF for hold. The table below sets each against the figure
measured, with the run that made it. Open marks a target that is not
met yet.

================================================== ========================= ================================ ===================================
Target                                             Limit                     Measured                         Run
================================================== ========================= ================================ ===================================
core clock, partition setup                        0 ps at 0.909 ns          +6.2 ps, met                     partition sign-off run 13 on run 55
core clock, partition hold                         0 ps                      -0.8 ps at FF at 2 endpoints,    the same
                                                                             data inputs of
                                                                             ``ring/gen_macro[12].memory``,
                                                                             open
core clock, top setup and hold                     0 ps                      setup +11.3 ps, hold +2.9 ps     top's sign-off run on run 54
receive clock 900 MHz, crossings                   met                       met, crossings check passes      top's sign-off run on run 54
scan shift at 100 MHz                              0 ps                      top met (shift setup +539.9 ps,  top's sign-off run on run 54;
                                                                             hold +2.9 ps); partition open    partition sign-off run 13 on run 55
                                                                             (setup +4,325.4 ps, hold -0.8 ps
                                                                             at the same SRAM inputs)
input stream delay                                 500 ps                    slack 358.2 ps, hold 26.2 ps     top's sign-off run on run 54
output stream delay                                365 ps                    slack 310.8 ps, hold 39.2 ps     top's sign-off run on run 54
uncorrectable alarm delay                          455 ps                    slack 172.2 ps, hold 112.9 ps    top's sign-off run on run 54
latency port to port                               40 row periods +          40 row periods + 33 cycles       top bench ``workload`` in the top's
                                                   64 cycles                                                  sign-off run on run 54
latency per iteration                              as specified              10 row periods + 5 cycles on     partition bench ``latency`` and
                                                                             every beat (no timing miss)      ``gaps``, partition sign-off run 13
                                                                                                              on run 55
sustained workload, first-iteration error density  OTU4 rate, no lost beat   115.21 Gb/s (111.8 needed), 0    top bench ``workload`` in the top's
                                                                             lost beats                       sign-off run on run 54
partition outline                                  near 2:1, 48% start       156.168 x 310.500 um (1:1.99),   run 55 LEF, partition sign-off run
                                                                             48,490 um2 (at most 49,000)      13 on run 55
partition routing layers                           M1 to M6, one third of M6 no net above M6, 33.8% of M6     partition sign-off run 13; run 50
                                                   kept                      tracks free (1,638 of 4,851)     LEF (``scripts/m6_free.py``)
top outline and layers                             rectangle, signals to M7, 734.994 x 341.820 um             run 54 and run 57, outline goal in
                                                   power on M8 and M9        (251,236 um2), signals M1 to M7, the top's sign-off run on run 54
                                                                             grid on M8 and M9
channels between partitions                        at most 12 um             11.976 um                        run 54 (``6_final.def``)
M6 tracks free across the top                      one third over each       1,625 of 1,625 band tracks free, run 54 with run 50's LEF
                                                   partition                 33.5% of the 4,851 over a        (``scripts/band_free.py``)
                                                                             partition's height
SLVT cells                                         at most 25%               partition 3.1% (2,350 of         ``scripts/slvt_share.py`` on the
                                                                             76,797), top 1.7% (376 of        ``6_final.v`` of runs 50 and 54
                                                                             22,577)
static IR drop per rail                            2%, 0.5% partition and    VDD 0.36% + 0.79% = 1.15%, VSS   partition sign-off run 13 on run
                                                   1.5% top                  0.35% + 1.04% = 1.39%            55, top's sign-off run on run 54
withdrawn macro in netlists and DEF                none                      none on runs 50 and 54 (36       ``scripts/no_256x128.py``
                                                                             files)
partition routing                                  no marker                 0 markers, DRC clean             run 55, partition sign-off run 13
                                                                                                              on run 55
top routing                                        no marker                 0 markers, no DRC error, no LVS  top's sign-off run on run 54
                                                                             short
top signal slew                                    0.32 ns                   no pin over, worst 0.234 ns (SS) top's sign-off run on run 54
flat timing across the hierarchy                   0 ps                      func: setup +1.5 ps (slow), hold ``scripts/flat_timing.py``, run 57
                                                                             -0.8 ps (fast); shift: setup     with run 55
                                                                             +539.9 ps (slow), hold -0.8 ps
                                                                             (fast); open
================================================== ========================= ================================ ===================================

The top's figures from its sign-off run on run 54 rest on run 50's
partition views. Every figure that involves the SRAMs rests on their
abstract, typical-only views, so it is an estimate.

3. Open items
=============

Each item that is not met is listed below with its figure, and with its
cause as far as it is known. Those that a sign-off run failed stand in
``signoff/pending`` with their figures.

==================================== ===================================================================
Item                                 Figure and cause
==================================== ===================================================================
partition hold                       -0.8 ps at the fast corner in both modes, at 2 of 19,534 endpoints
                                     (TNS -1.4 ps), the data inputs ``wd_in[21]`` and ``wd_in[15]`` of
                                     ``ring/gen_macro[12].memory`` (partition sign-off run 13 on run
                                     55). ``ring/gen_macro[12].flip_select`` drives them through
                                     ``ring/place10693``, a BUFx6f with 83 loads, and the SRAM's clock
                                     arrives 33 ps later through ``clkbuf_macro_3``, a BUFx4 on a long
                                     wire. The SRAM's typical-only view asks 50 ps of hold. The flow's
                                     libraries hold no slower twin of these cells, so a
                                     threshold-voltage swap cannot add the delay.
partition signal slew                one pin over 0.32 ns in both modes, 0.322 ns (SS), 0.324 ns (TT)
                                     and 0.335 ns (FF), at the SE pin of ``ring/gen_macro[16].enable``
                                     (partition sign-off run 13 on run 55). The pin is 60 um from
                                     ``wire3211``, the BUFx24 that drives its scan enable net of 35
                                     pins, whose other pins read at most 0.314 ns in the flow's reports.
                                     The pin read under the limit in run 50, and run 55's route laid the
                                     net anew. A stronger driver does not help a pin behind 60 um of
                                     wire.
levels                               the top's sign-off reads the partition's level, whose own run ended
                                     in OPEN (partition sign-off run 15)
flat timing                          run 57 with run 55: hold -0.8 ps at the fast corner in both modes,
                                     the partition's own miss at the SRAM inputs above. Setup is met in
                                     both modes (functional +1.5 ps slow and +160.7 ps fast, shift
                                     +539.9 ps slow and +712.4 ps fast), and so is hold at the slow
                                     corner (+10.4 and +21.3 ps).
==================================== ===================================================================

Three attempts were made on run 50's layout: run 53 with a new global
route, which was not kept (``runs/fourteenth_routing.rst``), a round
that kept the standing wiring, which was stopped in the router's first
pass at about 1.48 million violations, and run 55
(``runs/fifteenth_routing.rst``). Each miss that is left needs a new
cell and its route, and on this partition such a round routes every net
again.

4. What was run
===============

The checks that were run for this release are listed below.

==================================== ===================================================================
Check                                Scope and result
==================================== ===================================================================
benches, coverage and mutants        both levels, in CI on every landing. On the RTL of commit c891197
                                     the partition bench passes its 10 runs, with 99.92% of lines and
                                     99.90% of branches covered and 90.0% of mutants killed (control
                                     80.0%), in partition sign-off run 13. The top bench passes 7 of its
                                     7 runs on the same RTL, with 99.79% of lines and 99.78% of branches
                                     covered and 96.7% of mutants killed (control 85.0%), in the top's
                                     sign-off run on run 54.
full sign-off, partition             partition sign-off run 15 on run 55: ``SIGNOFF OPEN``, 26 checks
                                     passed, among them DRC, LVS, routing, equivalence, gate simulation,
                                     mutants, drop, power and the outline goal; slack and electrical
                                     open on the pending rows of the two misses. Runs 13 (stale pending
                                     rows of run 50) and 14 (mutant bench not started, ``Text file
                                     busy``) on the same layout ended in ``SIGNOFF FAIL``
                                     (``runs/fifteenth_routing.rst``, section 4).
full sign-off, top                   top's sign-off run on run 54: ``SIGNOFF FAIL``, 24 checks passed,
                                     among them timing, crossings, clocks, drop, power, gate simulation
                                     and the goals. Routing, DRC, LVS and electrical failed only on
                                     stale pending rows, since removed, and levels open. The top's
                                     sign-off run on run 57: ``SIGNOFF FAIL``, 27 checks passed, macros
                                     failed (run 55's LEF against run 50's), levels open.
partition ECO round                  one round on run 50 (run 55, commit 8d10298): 51 threshold-voltage
                                     swaps from LVT to SLVT, chosen by the tool's setup repair
                                     restricted to swaps, 36 SLVT hold buffers on 35 endpoints at a 3 ps
                                     margin, and one BUFx8 for the sinks beyond 20 um of each of the two
                                     scan enable nets over the slew limit. Every net was then routed
                                     again on its own guides from the global-route stage, the new nets
                                     on incremental guides. The detailed route ended with 0 violations
                                     after 9 passes, at a design area of 24,867 um2
                                     (``runs/fifteenth_routing.rst``, section 3).
top ECO round                        one round on run 54 with run 55's views (run 57, commit bbf19f0):
                                     10 threshold-voltage swaps of BUFx2 cells from LVT to SLVT on the
                                     top's input paths of ``scan_in[0]`` and ``scan_in[3]``, applied to
                                     run 54's routed database with every wire kept (its final DEF's nets
                                     are run 54's, line for line). The flow's final reports read setup
                                     +10.5 ps and hold +2.9 ps, at a design area of 197,867 um2 on the
                                     same die. Run 56, the same round at commit ba1f5bb, lost the
                                     swapped cells' wiring (``runs/fifteenth_routing.rst``, section 7).
flow through global placement        partition, in CI, with the floorplan, scan and constraint checks
early sign-off                       both levels, in CI
access table checker                 good and bad tables, in CI
ring protocol model                  ``make model``, outside CI
own checks                           ``scripts/m6_free.py`` on run 50's LEF, ``scripts/slvt_share.py``
                                     and ``scripts/utilization.py`` on the final results of runs 50 and
                                     54, ``scripts/no_256x128.py`` on every stage's database, netlist
                                     and DEF of runs 50 and 54 (36 files), ``scripts/band_free.py`` on
                                     run 54's ``6_final.def`` with run 50's LEF, each passing
flat timing                          ``scripts/flat_timing.py`` on run 57 with run 55, both modes, both
                                     corners (section 3)
scan shift simulation                every chain of the partition on run 55's ``6_final.odb`` (4 chains,
                                     8,954 scan flops, pass, ``runs/fifteenth_routing.rst``, section 4)
                                     and of the top on run 56's netlist, which run 57 shares, with run
                                     55's (6 chains, pass)
==================================== ===================================================================

5. What was not run
===================

The checks below were not run on the databases on record, or not at
all.

* CI does not run the scan shift simulation, because the top's took
  5,301 s on run 56's netlist.
* ``make own-checks`` was not run as a whole. Its checks were run on
  their own on runs 50 and 54 as section 4 lists, ``scripts/m6_free.py``
  on run 50's LEF and the four-state simulation on the RTL before this
  layout. Only the flat timing and the scan shift were run again on
  runs 55, 56 and 57.
* The four-state simulation in which no control output is unknown after
  reset runs on the RTL only, not on the netlists.
* No bench run holds the OTU4 rate of one row per 321 cycles. The
  sustained workload runs at the maximum receive rate, which is faster.
* DRC was drawn on 518 of the top's 2590 windows (top's sign-off run on
  run 54) and on 103 of the partition's 512 (partition sign-off run 13).
  LVS traces metal only, since the kit has no LVS deck, and the kit has
  no antenna rules.
