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

The block is not signed off. The partition was built again as run 43
on the changed RTL (commits 3a828d5 and 6fa81e7) and reads setup
-42.4 ps and hold -1.6 ps extracted, with one routing marker, before
any ECO round. The top (run 36, and run 45 with no routing marker) is
still built on run 27's views. The figures below are as of runs 27 and
36, whose sign-off runs they come from, and will be replaced by those
of the released runs.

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
core clock, partition setup               0 ps at 0.909 ns          -70.1 ps (TNS -40.0 ns), open    run 27 extracted, partition
                                                                                                     sign-off on run 27
core clock, partition hold                0 ps                      -11.2 ps at 4 endpoints, open    the same
core clock, top setup and hold            0 ps                      +5.7 ps and +5.6 ps              top sign-off on run 36
receive clock 900 MHz, crossings          met                       met, crossings check passes      top sign-off on run 36
scan shift at 100 MHz                     0 ps                      top met (shift setup +545.5 ps,  top sign-off on run 36; partition
                                                                    hold +5.6 ps); partition open    sign-off on run 27
                                                                    under its setup and hold rows
input stream delay                        500 ps                    slack 345.4 ps, hold 30.6 ps     run 36 extracted
output stream delay                       365 ps                    slack 312.4 ps, hold 45.2 ps     run 36 extracted
uncorrectable alarm delay                 455 ps                    slack 210.3 ps, hold 93.8 ps     run 36 extracted
latency port to port                      40 row periods + 64       40 row periods + 33 cycles       top bench ``workload``, RTL of
                                          cycles                                                     commit 6fa81e7
latency per iteration                     as specified              10 row periods + 5 cycles on     partition bench ``latency`` and
                                                                    every beat                       ``gaps``
sustained workload, first-iteration       OTU4 rate, no lost beat   115.21 Gb/s (111.8 needed),      top bench ``workload``, RTL of
error density                                                       0 lost beats                     commit 6fa81e7
partition outline                         near 2:1, 48% start       155.628 x 309.420 um (1:1.99)    run 27
partition routing layers                  M1 to M6, one third of    34.2% of M6 tracks free          run 27 LEF
                                          M6 kept                   (1,654 of 4,834)
top outline and layers                    rectangle, signals to     732.834 x 340.740 um, signals    run 36
                                          M7, power on M8 and M9    M1 to M7, grid on M8 and M9
channels between partitions               at most 12 um             11.988 um                        run 36
M6 tracks free across the top             one third over each       1,622 of the 4,834 over a        run 36 with run 27's LEF
                                          partition                 partition's height (33.6%)
SLVT cells                                at most 25%               partition 3.0%, top 0.4%         run 27 routed; run 9 after the
                                                                                                     tree
static IR drop per rail                   2%, 0.5% partition and    VDD 0.38% + 0.80% = 1.18%,       partition sign-off on run 27,
                                          1.5% top                  VSS 0.37% + 1.04% = 1.41%        top sign-off on run 36
withdrawn macro in netlists and DEF       none                      none                             own checks on runs 10 and 12
                                                                                                     (``runs/own_checks.rst``)
partition routing                         no marker                 16 M4 spacing markers, open      run 27
top routing                               no marker                 3 M6 shorts and 1 M6 spacing     run 36
                                                                    marker, open
flat timing across the hierarchy          0 ps                      setup -70.1 ps, hold -26.1 ps    ``scripts/flat_timing.py``, run 28
                                                                    (func, FF), open                 with run 27
========================================= ========================= ================================ ===================================

The top's timing, drop and power figures rest on run 27's partition
views, and every figure that involves the SRAMs rests on their
abstract, typical-only views, so it is an estimate.

3. Open items
=============

Each item that is not met stands in ``signoff/pending`` with its figure,
and is listed below with its cause as far as it is known.

==================================== ===================================================================
Item                                 Figure and cause
==================================== ===================================================================
partition setup                      -70.1 ps at the slow corner, 2,009 endpoints (run 27). The lane
                                     selects fan out to 64 gates across the syndrome bank's lanes,
                                     and on paths whose clocks part at the root the 5% derate takes
                                     about a tenth of the insertion delay. The register copies of
                                     commit 3a828d5 and the cloned clock gates of commit 6fa81e7 are
                                     in the partition run now in progress.
partition hold                       -11.2 ps at the fast corner at 4 endpoints, worst into an SRAM's
                                     address pin (run 27)
partition signal slew                0.767 ns against 0.32 ns at 14 pins (run 27)
partition routing                    16 M4 spacing markers, each between an SRAM and a net on its
                                     read-data pins (run 27). Commit 6fa81e7 stands the SRAM rows one
                                     M4 track apart, which took the markers at those seams from 2 to 0
                                     in a routing test.
top routing                          3 M6 shorts of clock nets inside the framer bands, where a via
                                     between M5 and M7 lands in a band, and 1 M6 spacing marker at
                                     partition 0's pin ``clear_uncorrectable[3]`` (run 36)
levels                               the top's sign-off reads the partition's run as open
flat timing                          the partition's own setup miss, and hold -26.1 ps (func) and
                                     -20.5 ps (shift) at the fast corner across the partition edge
                                     (run 28 with run 27)
==================================== ===================================================================

4. What was run
===============

The checks that were run for this release are listed below.

==================================== ===================================================================
Check                                Scope and result
==================================== ===================================================================
benches, coverage and mutants        both levels, in CI on every landing; the benches pass on the RTL
                                     of commit 6fa81e7
full sign-off, partition             run 27: ``SIGNOFF OPEN``, 24 checks passed, routing, slack and
                                     electrical open
full sign-off, top                   run 36: ``SIGNOFF FAIL``, 25 checks passed, among them DRC, LVS,
                                     drop, gate simulation, crossings, electrical and clocks; routing
                                     failed, levels open
flow through global placement        partition, in CI, with the floorplan, scan and constraint checks
early sign-off                       both levels, in CI
access table checker                 good and bad tables, in CI
ring protocol model                  ``make model``, outside CI
own checks                           ``make own-checks``, on runs 10 and 12, with flat timing on run
                                     28 with run 27
scan shift simulation                every chain of both levels, on the partition of run 8 and the top
                                     of run 9 after global routing (``runs/scan_shift.rst``, runs E
                                     and F)
==================================== ===================================================================

5. What was not run
===================

The checks below were not run on the databases on record, or not at
all.

* The scan shift simulation was not run on run 27 or run 36. It takes
  about two and a half hours for the top on one thread, so it runs
  outside CI. Runs E and F after global routing are the latest.
* The own checks were not run again on runs 27 and 36 as a whole.
  ``m6_free`` was run on run 27's LEF.
* The four-state simulation in which no control output is unknown after
  reset runs on the RTL only, not on the netlists.
* DRC at the top was drawn on 518 of the die's 2,590 windows. LVS traces
  metal only, since the kit has no LVS deck, and the kit has no antenna
  rules.
* No bench run holds the OTU4 rate of one row per 321 cycles. The
  sustained workload runs at the maximum receive rate, which is faster.
* The partition run on the RTL of commit 6fa81e7, and the top on its
  views, have not been routed yet.
