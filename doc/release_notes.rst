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
50, built from synthesis on commit c891197, and top run 54, built from
commit 01fc1e0 on run 50's views. Partition sign-off run 12, the
partition's sign-off run on run 50, ended in ``SIGNOFF FAIL`` with 25
checks passed, DRC, LVS, equivalence, gate simulation, the drop and the
outline goal among them. The partition's setup, hold and signal slew are
open. The top's sign-off run on run 54 ended in ``SIGNOFF FAIL`` with 24
checks passed. Its timing passes in both modes at every corner (setup
+11.3 ps, hold +2.9 ps), and crossings, clocks, the drop and the outline
goal pass. It finds no routing marker, no DRC error, no LVS short and no
pin over the slew limit. The routing, DRC, LVS and electrical checks
failed only on pending rows of run 52 under which nothing fails any
more, and these rows have been removed. The check of the levels stays
open while the partition's own sign-off run fails. Each figure below
names the run that it comes from. A figure of the top that was not
measured again on run 54 names run 52, the top's previous layout on the
same partition views.

The documents of the release are the Spurrite-FEC receive decoder
specification (with the rebank and port arbitration in its section 10),
the Spurrite-FEC interface, the integration notes and the design review.

2. Targets and measured figures
===============================

The targets are the customer's, at SS, 0.63 V and 100 C with OCV for
setup and at FF for hold. The table below sets each against the figure
measured, with the run that made it. Open marks a target that is not
met yet.

========================================= ========================= ================================ ===================================
Target                                    Limit                     Measured                         Run
========================================= ========================= ================================ ===================================
core clock, partition setup               0 ps at 0.909 ns          -22.6 ps (TNS -0.62 ns, 86       partition sign-off run 12 on run
                                                                    endpoints), open                 50
core clock, partition hold                0 ps                      -5.4 ps at 2 endpoints, from     the same
                                                                    ``scan_in[3]``, open
core clock, top setup and hold            0 ps                      setup +11.3 ps, hold +2.9 ps     top's sign-off run on run 54
receive clock 900 MHz, crossings          met                       met, crossings check passes      top's sign-off run on run 54
scan shift at 100 MHz                     0 ps                      top met (shift setup             top's sign-off run on run 54
                                                                    +539.9 ps, hold +2.9 ps);        partition sign-off run 12 on run
                                                                    partition open (setup            50
                                                                    +4,323.3 ps, hold -5.4 ps from
                                                                    ``scan_in[3]``)
input stream delay                        500 ps                    slack 358.2 ps, hold 26.2 ps     top's sign-off run on run 54
output stream delay                       365 ps                    slack 310.8 ps, hold 39.2 ps     top's sign-off run on run 54
uncorrectable alarm delay                 455 ps                    slack 172.2 ps, hold 112.9 ps    top's sign-off run on run 54
latency port to port                      40 row periods + 64       40 row periods + 33 cycles       top bench ``workload`` in the
                                          cycles                                                     top's sign-off run on run 54
latency per iteration                     as specified              10 row periods + 5 cycles on     partition bench ``latency`` and
                                                                    every beat (no timing miss)      ``gaps``, partition sign-off run
                                                                                                     12 on run 50
sustained workload, first-iteration       OTU4 rate, no lost beat   115.21 Gb/s (111.8 needed),      top bench ``workload`` in the
error density                                                       0 lost beats                     top's sign-off run on run 54
partition outline                         near 2:1, 48% start       156.168 x 310.500 um (1:1.99),   run 50 LEF, partition sign-off
                                                                    48,490 um2 (at most 49,000)      run 12 on run 50
partition routing layers                  M1 to M6, one third of    no net above M6, 33.8% of M6     partition sign-off run 12; run 50
                                          M6 kept                   tracks free (1,638 of 4,851)     LEF (``scripts/m6_free.py``)
top outline and layers                    rectangle, signals to     734.994 x 341.820 um             run 54, outline goal in the
                                          M7, power on M8 and M9    (251,236 um2), signals M1 to M7, top's sign-off run on run 54
                                                                    grid on M8 and M9
channels between partitions               at most 12 um             11.976 um                        run 54 (``6_final.def``)
M6 tracks free across the top             one third over each       1,625 of 1,625 band tracks free, run 54 with run 50's LEF
                                          partition                 33.5% of the 4,851 over a        (``scripts/band_free.py``)
                                                                    partition's height
SLVT cells                                at most 25%               partition 3.1% (2,350 of         ``scripts/slvt_share.py`` on the
                                                                    76,797), top 1.7% (376 of        ``6_final.v`` of runs 50 and 54
                                                                    22,577)
static IR drop per rail                   2%, 0.5% partition and    VDD 0.36% + 0.79% = 1.15%,       partition sign-off run 12 on run
                                          1.5% top                  VSS 0.35% + 1.04% = 1.39%        50, top's sign-off run on run 54
withdrawn macro in netlists and DEF       none                      none on runs 50 and 54 (36       ``scripts/no_256x128.py``
                                                                    files)
partition routing                         no marker                 0 markers, DRC clean             run 50, partition sign-off run 12
top routing                               no marker                 0 markers, no DRC error, no LVS  top's sign-off run on run 54
                                                                    short
top signal slew                           0.32 ns                   no pin over, worst 0.234 ns (SS) top's sign-off run on run 54
flat timing across the hierarchy          0 ps                      func: setup -22.6 ps (slow),     ``scripts/flat_timing.py``, run 54
                                                                    hold -1.0 ps (fast), open;       with run 50, both modes, both
                                                                    shift: setup +539.9 ps, hold     corners
                                                                    +0.1 ps (fast), met
========================================= ========================= ================================ ===================================

The top's timing, drop and power figures rest on run 50's partition
views, and every figure that involves the SRAMs rests on their abstract,
typical-only views, so it is an estimate.

3. Open items
=============

Each item that is not met is listed below with its figure, and with its
cause as far as it is known. Those that a sign-off run failed stand in
``signoff/pending`` with their figures.

==================================== ===================================================================
Item                                 Figure and cause
==================================== ===================================================================
partition setup                      -22.6 ps at the slow corner, 86 of 19,534 endpoints (TNS -0.62 ns),
                                     run 50 in partition sign-off run 12. ``ring/read_data[19][5]``
                                     launches at 424.5 ps and ``bank/gen_lane[36].accumulator/sum[12]``
                                     captures at 342.8 ps, through the lane rotation's mux levels and a
                                     31-load buffer in the lane, so clock skew decides it as in earlier
                                     runs. The ECO round of run 53 left it worse (section 4).
partition hold                       -5.4 ps at the fast corner at 2 endpoints (-3.3 ps at the slow
                                     corner at 1), in both modes, on the shift path from the scan input
                                     ``scan_in[3]`` into the scan input of
                                     ``bank/gen_lane[47].accumulator/sum[3]`` (the same run)
partition signal slew                13 pins (SS), 14 (TT) and 25 (FF) over 0.32 ns, worst 0.341, 0.346
                                     and 0.360 ns at ``load_slew3199/A`` and at the scan enable pins of
                                     ``ring/read_data[*]`` and ``stream/accumulate_low_select[*]``, on
                                     the scan enable's buffer chain. Global route's repair left these
                                     nets under its margin on the router's estimates (the same run).
levels                               the top's sign-off reads the partition's level, whose own run ended
                                     in FAIL
flat timing                          run 54 with run 50: in the functional mode setup -22.6 ps (slow,
                                     the partitions' own miss into the syndrome bank) and hold -1.0 ps
                                     (fast, inside partition 2, ``ring/gen_macro[3].flip_select`` into
                                     ``ring/gen_macro[3].address[2]``); the shift mode meets both
==================================== ===================================================================

4. What was run
===============

The checks that were run for this release are listed below.

==================================== ===================================================================
Check                                Scope and result
==================================== ===================================================================
benches, coverage and mutants        both levels, in CI on every landing. On the RTL of commit c891197
                                     the partition bench passes its 10 runs, with 99.92% of lines and
                                     99.90% of branches covered and 90.0% of mutants killed (control
                                     80.0%), in partition sign-off run 12. The top bench passes 7 of its
                                     7 runs on the same RTL, with 99.79% of lines and 99.78% of branches
                                     covered and 96.7% of mutants killed (control 85.0%), in the top's
                                     sign-off run on run 54.
full sign-off, partition             partition sign-off run 12 on run 50: ``SIGNOFF FAIL``, 25 checks
                                     passed, among them DRC, LVS, equivalence, gate simulation, drop and
                                     the outline goal. Slack and clocks failed, electrical open. The
                                     clocks check failed only on two pending rows of run 48 under which
                                     nothing failed, and they have been removed.
full sign-off, top                   top's sign-off run on run 54: ``SIGNOFF FAIL``, 24 checks passed,
                                     among them timing, crossings, clocks, drop, power, gate simulation
                                     and the goals, with its figures recorded. Routing, DRC, LVS and
                                     electrical failed only on the pending rows of section 1, levels
                                     open.
partition ECO round                  one round on run 50 (run 53): setup -68.0 ps (TNS -1.16 ns), hold
                                     -0.7 ps and 74 pins over the slew limit in the flow's reports.
                                     Setup and slew are worse than on run 50, so the round was not
                                     signed off and not kept (``runs/fourteenth_routing.rst``,
                                     section 4).
flow through global placement        partition, in CI, with the floorplan, scan and constraint checks
early sign-off                       both levels, in CI
access table checker                 good and bad tables, in CI
ring protocol model                  ``make model``, outside CI
own checks                           ``scripts/m6_free.py`` on run 50's LEF, ``scripts/slvt_share.py``
                                     and ``scripts/utilization.py`` on the final results of runs 50 and
                                     54, ``scripts/no_256x128.py`` on every stage's database, netlist and
                                     DEF of runs 50 and 54 (36 files), ``scripts/band_free.py`` on run
                                     54's ``6_final.def`` with run 50's LEF, each passing
scan shift simulation                every chain of the partition on run 50's ``6_final.odb`` (4 chains,
                                     8,954 scan flops, pass, ``runs/thirteenth_routing.rst``, section 4)
                                     and of the top on run 52's (6 chains, pass, section 10)
==================================== ===================================================================

5. What was not run
===================

The checks below were not run on the databases on record, or not at
all.

* CI does not run the scan shift simulation: the top's on run 52 took
  5,495 s on one thread. It had not finished on run 54 when these notes
  were written, so the top's chains are known to shift on run 52 only.
* ``make own-checks`` was not run as a whole on runs 50 and 54. Each of
  its checks was run on its own as section 4 lists, ``scripts/m6_free.py``
  on run 50's LEF and the four-state simulation on the RTL before this
  layout.
* The four-state simulation in which no control output is unknown after
  reset runs on the RTL only, not on the netlists.
* No ECO round was run at the top, and the partition's round of run 53
  was not signed off.
* No bench run holds the OTU4 rate of one row per 321 cycles. The
  sustained workload runs at the maximum receive rate, which is faster.
* DRC was drawn on 518 of the top's 2590 windows and on 103 of the
  partition's 512. LVS traces metal only, since the kit has no LVS
  deck, and the kit has no antenna rules.
