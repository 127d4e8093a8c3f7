.. ------------------------------------------------------------------
.. fourth_routing.rst  partition routing with the naming fix, top trials
.. ------------------------------------------------------------------

=========================================================
Routing the renamed partition and the top's closure items
=========================================================

1. The partition with the naming fix (run 14)
=============================================

The branch ``synth-array-names`` was merged into the main line (commit
56ac6e2). Its synthesis maps the written register arrays to flops as
the RTL is read, so the flops keep the RTL's names, and its placement
puts a tie cell at each tie load and a buffer at every port. Run 14 is
run 13 continued from its global route (setup -18.4 ps, hold -9.4 ps,
no overflow) through detailed routing, fill, extraction, GDS and the
views, on eight routing threads.

The router's eight passes left 24,293, 4,735, 3,909, 151, 36, 16, 16
and 16 violations in 3 hours 30 minutes (peak 32.1 GB), against run
10's 23,799, 4,838, 4,020, 115, 32, 16, 16 and 16. The 16 are again
M4 spacing markers between an SRAM and one of its read-data nets, at
x = 17.8 um on the west column and its twin on the east (for example
``ring/gen_macro[4]`` and ``ring/macro_read[1088]`` at (17.78, 224.30)
um).

=============================== ================== ==================
Figure                          Run 10             Run 14
=============================== ================== ==================
Setup, SS, extracted            -105.4 ps          -27.9 ps
Setup TNS                       -39.4 ns           -3.1 ns
Hold, FF, extracted             -15.3 ps           -15.4 ps
Hold TNS                        n/m                -0.24 ns
Cells (``6_final.v``)           77,468             75,775
SLVT share                      3.3%               2.9%
Utilization of the core         52.3%              52.1%
Free M6 tracks in the abstract  34.2%              34.8%
Router markers                  16                 16
=============================== ================== ==================

The setup misses now start at the stream registers' lane selects
(``stream/accumulate_high_select``) and end in the syndrome bank's
accumulators across all 64 lanes. The hold misses are at SRAM write
and enable pins (``ring/gen_macro[11]``), which are clocked ahead of
their registers, as in run 10, since the partition repairs hold after
its tree only. The flow's own check puts 53 pins over the slew limit,
up to 0.377 ns on the same select nets.

.. image:: fec_iteration_routed_run14.png

The picture is ``make runs/fec_iteration_routed.png`` (``flow/render.py``)
on run 14's final DEF, kept under a name of its own beside run 10's.

The tree of run 13 took 10,753 hold buffers. Own checks on run 14:
SLVT 2.9% and utilization 52.1% pass, no fakeram_256x128 in the
synthesized or routed netlist or the DEF, and the free M6 tracks
below.

The first views of run 14 closed M6 from band edge to band edge, and
``m6_free.py`` failed on them: 1,599 of 4,834 tracks free (33.1%), under
a third. The abstract now closes M6 only over the partition's own M6
metal between the bands, and reads 1,680 tracks (34.8%) on the same
layout (commit 870f3f4).

2. The top on the routed partition's views (runs 15 to 18)
===========================================================

The top had been placed and routed with the partition's abstract from
after its tree, while sign-off compares it with the routed one: the
``macros`` check found 10 differences, and hold at the partition's ports
moved from -26.9 ps in the flow to -53.8 ps in sign-off. The top now
takes the routed partition's views in every stage, so ``make`` builds
the partition to its views before the top. Runs 15 to 18 are trials of
the top to global route on run 10's routed views (``build/toptrial*``),
each with the flow of its commit.

=== ======== ==================================== ======== ========== ========= ======== ========== =========
Run Commit   Change                               WNS ps   TNS ps     Hold ps   Overflow Hold bufs  Slew pins
=== ======== ==================================== ======== ========== ========= ======== ========== =========
9   9e7bc1d  abstract after the partition's tree  -68.9    -1,316     -12.3     273      n/m        n/m
15  5ae30e3  routed exact abstract, port buffers  -72.7    -561       -17.2     0        1,589      355
16  87a618f  routed abstract closed but for bands -72.0    -547       -17.2     0        1,589      392
17  87a618f  slew margin 20% at global route      -72.1    -542       -16.9     0        1,590      22
18  87a618f  tree estimated on M7 wires           -86.2    -1,417     -16.5     0        2,187      23
=== ======== ==================================== ======== ========== ========= ======== ========== =========

Run 9 is the global route that runs 11 and 12 routed in detail, with
the partition's views from after its tree. The figures are the flow's own at global
route: setup at the slow corner, hold at the fast one, hold buffers
added at global route, and pins over the 0.32 ns slew limit. Runs 17
and 18 were run with uncommitted changes on commit 87a618f; the slew
margin is committed in ab6061e, and the hold-repair change and the M7
estimate that came with them were taken back.

The exact abstract of the routed partition leaves its free tracks on M3
to M6 open, and the top's global route of run 15 had 4.3 million more
track resources than run 16's with a closed abstract, all of them
inside the partitions. The plan lets
the top cross a partition on M7 and on the M6 bands only, so the routed
abstract is now closed like the unrouted one (commit 87a618f, run 16).

Run 15 reads the reset synchronizers' removal check in shift as met
after hold repair at global route (+26.4 ps at the receive reset,
+60.1 ps at the core reset, fast corner). The flow had hidden that
check: the functional SDC takes no hold check from the reset ports,
and the flow's false path to the registers' data pins also reached their
reset pins. On run 12's routed top, timed in shift, the check read
-201.8 ps at the core reset synchronizer and -101.6 ps at the receive
one, and hold repair met it with 102 buffers. After the tree the flow
now restores the check from each reset port at its clock's mean
arrival (commit 797cd7c).

The output queue's data pins kept up to 0.44 ns of slew against
0.32 ns after global route (392 pins in run 16). Their nets run about
160 um from the staged response registers round the east partition on
M2 and M3. A repair with a margin of 20% on run 16's global route took
every pin under the limit with 50 buffers, and the flow now repairs
with that margin and once more after hold repair (run 17, 22 pins
left).

The clock slew at the top came from the leaf pads, one BUFx4 driving a
whole leaf of 20 sinks (80.4 ps at ``u_output/beat_data``); the pads are
now BUFx8 (commit 5ae30e3).

Setup at global route fails in the counters. The worst path runs from
``u_counters/held_corrected`` into a counter's top bit through 13 hold
buffers, with the capture clock 141 ps earlier than the launch one.
The tree is balanced on placement parasitics, and the top's trunk is
much faster once routed. On run 16's database the same pins read:

============================================== ========= ============
Pin (clock arrival, slow corner, ps)           Placement Global route
============================================== ========= ============
``clktrunk_24/A`` (trunk, before the counters) 871.9     713.3
counter bit 31 (``count[31]``)                 1,292.7   1,006.5
counter bit 0 (``count[0]``)                   1,181.9   1,034.8
held report register (``held_corrected[21]``)  1,164.9   1,034.0
============================================== ========= ============

At placement the counter's bit 31 is the latest, so hold repair after
the tree pads its adder against the earlier report registers; once
routed it is the earliest, and the pads cost the setup. Estimating the
tree on M7 wires (run 18) made it worse. The leaf padding must be done
on routed clock nets; that is open.

3. Clock slew at the partition's gated leaves
=============================================

Sign-off read 171.9 ps of clock slew on 21 pins of run 10, against
60 ps. The gated clock of the stream registers has few sinks, and the
tree gave one leaf both ``stream/accumulate_first`` at (110.1, 81.3) um
and ``stream/accumulate_last`` at (55.2, 81.3) um while its buffer and
the other sinks stand near y = 200 um. On run 13's tree,
``repair_clock_nets -max_wire_length 60`` inserted 47 buffers in 29
nets and took the worst clock slew from 110.6 ps to 63.5 ps (slow
corner, placement parasitics). The tree stage takes a wire limit from
the settings (commit 5ae30e3); the partition's setting is on the branch
``partition-grid`` for its next run.

4. The partition's IR drop
==========================

The partition read 1.26% (8.85 mV) on VDD and 1.21% on VSS in sign-off
against its share of 0.5%. OpenROAD's own analysis on run 13's placed
partition, with 5 mW for each SRAM and the cells at one activity giving
201.7 mW in all, read 9.15 mV on VDD and 8.88 mV on VSS on the present
grid, about 4% above sign-off and at the same place in the west
channel. The M6 straps stop at the framer bands, so M5 alone carries
the supply across each band. The three M6 pairs stood in the middle of
the 16 um between bands, which left 12.9 um of 0.12 um M5 strap to each
crossing.

============================================== ======== ======== ======== ========
Grid                                           VDD mV   VSS mV   M5 used  M6 used
============================================== ======== ======== ======== ========
present                                        9.15     8.88     8.6%     10.6%
M5 pitch 2.7 um                                3.56     not run  17.4%    10.6%
M6 pairs at the band edges                     6.72     not run  8.6%     14.1%
M5 pitch 2.7 um and M6 pairs at the band edges 2.42     2.34     17.4%    10.3%
============================================== ======== ======== ======== ========

The analysis scripts (PSM with each SRAM's power set to 5 mW and each
clock gate's power spread over its flops, since the placed partition has
no tree yet) are not in the repository, so these figures are a study,
not a check. The last grid is on the branch ``partition-grid`` (commit 4d48184),
with 0.2 um between the outer M6 straps and the bands. It doubles the
M2 to M5 via stacks in the channels. Its routing, its abstract's free
M6 tracks and its sign-off drop are not yet measured.

Run 19 is the partition from synthesis on that branch, with the 60 um
clock leaf limit and hold and slew repair at global route as well.
After its tree it reads setup -25.8 ps (TNS -2.7 ns) and hold +9.6 ps
with 11,024 hold buffers, against run 13's -70.0 ps (TNS -3.1 ns), and
-25.7 ps of setup and -2.3 ps of hold at global route before repair.
Its global-route stage was stopped at the end of the session, in hold
repair after more than an hour of setup repair on its first path; its
database from after the tree is kept.

5. The top's first full sign-off run
====================================

The top's full sign-off run was started on run 12 with run 10's
partition. A guard stopped it after 39 minutes, when free memory fell
under 4 GB beside the partition's detailed route; its report was not
written. By then ``lock``, ``design``, ``bench``, ``coverage``,
``size``, ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``mutants``
and ``grid`` had passed and ``antenna`` read N/A. The mutants that
survived are the four of ``tb/README.rst`` section 5 at the top. The
rest was not run, so the top still has no sign-off verdict.

6. The partition's third sign-off run
=====================================

``signoff run signoff/fec_iteration.toml -j 10 --record`` ran on run 14
in 44 minutes (commit 81c53b6, with the pending rows of that commit)
and ended in::

   SIGNOFF FAIL fec_iteration (not signed off): 22 passed; failed: slack;
   open: routing, ir, clocks, electrical

``rtl`` now passes, with every register's name matching the RTL, and so
do the port-buffer item of ``electrical``, ``drc`` (100 of 496 windows),
``lvs``, ``macros`` and ``power`` (201.96 mW). ``slack`` failed on an
item that no pending row named:

.. code-block:: text

   fail output_setup/func/SS: -0.003041 ns (at least 0),
        departure/out_row_valid$_SDFF_PN0_/QN to out_data[1]; 1 of 154 endpoints miss

The open items, with the run's figures:

========================== ==============================================================
Item                       Figure
========================== ==============================================================
setup/func/SS              -27.9 ps, 425 of 19,028 endpoints, TNS -3.1 ns
hold/func/FF               -15.4 ps, 79 endpoints, SRAM write and enable pins
hold/func/SS               -6.2 ps, one scan input of the syndrome bank
ir drop/VDD, drop/VSS      1.415% (9.9 mV) and 1.243% (8.7 mV), against 0.5%
clocks slew/func/TT        99.9 ps at 27 of 8,730 pins, against 60 ps
clocks port_skew core_clk  62.7 ps at 128 of 290 port registers, against 45.5 ps
electrical slew/func/SS    0.377 ns at 53 pins, against 0.32 ns
routing Metal_Spacing/M4   16 markers at SRAM read-data pins
========================== ==============================================================

The output item then got its row in ``signoff/pending``, and the rows
took this run's figures. The fourth run, on the same layout with those
rows (commit f4a58b9, 51 minutes beside run 19's global route), ended
in::

   SIGNOFF OPEN fec_iteration (not signed off): 22 passed; open: routing,
   ir, slack, clocks, electrical

with the same figures.

7. Not run
==========

The top was not routed in detail on the routed partition's views, and
its full sign-off run did not finish. The partition's run 19 (branch
``partition-grid``) was stopped in its global-route stage. The ECO stage stayed
off at both levels. Flat timing was not run on run 14.
