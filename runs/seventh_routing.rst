.. ------------------------------------------------------------------
.. seventh_routing.rst  the top's drop, ECO clock pads, runs 29 to 31
.. ------------------------------------------------------------------

======================================================================
The top's drop, clock pads by ECO on the partition, and the top again
======================================================================

The build folder survived since the last session, with runs 27 and 28
and both sign-off outputs. This session analysed the top's static
drop (7.78% on run 28 against 1.5%), the partition's setup miss on
run 27 (-70.1 ps), and the top ECO round that had been stopped.

1. Why the top dropped 7.8%
===========================

Sign-off's drop analysis of run 28 (``build/signoff/fec_decoder/ir``,
read here) put the worst node at partition 0's own terminal, 54.4 mV,
with the grid elsewhere at 0 to 25 mV. Its current file showed, on each
of the partition's M6 supply stripes, a node at the stripe's middle
(x = 119.958 um, the partition's centre) and a current of about 5 mA
running along 4.4 um of 0.288 um M6 from the top's nearest M7 via to
that node: the analysis feeds a block's current in at the middle of
each of its pin shapes. The partition's abstract wrote each supply
stripe as one shape 153.5 um long.

An own analysis (OpenROAD's ``analyze_power_grid`` on the database,
the kit's resistances per square and cut, each partition at 206.5 mW
and each register file at 9.5 mW as sign-off had them, the standard
cells sharing the rest; not sign-off's check) reproduced sign-off on
run 28's database: 54.4 mV at partition 0, 23.5 and 24.9 mV at the
register files, 7.78%. It then compared, on the VDD net:

======================================================= =========== ============
Grid and feed points                                    Partitions  Reg. files
                                                        mV          mV
======================================================= =========== ============
Run 28, one 1.6 um point a bump (sign-off's run)        39.7-54.4   23.5-24.9
Partition stripes as 5.3 um segments (a)                11.0-14.7   n/m
Segments and 16 um bump pads (a)                        3.3-3.6     n/m
Run 29's placement, segments, one point a bump          8.3-9.2     24.5-25.9
Run 29's placement, segments and pads                   2.5-2.9     16.0-18.3
======================================================= =========== ============

(a) on a copy of run 28 read from its DEF, which lost part of the
grid's connections at the east edge (0.39 V at some output-stage
cells, against 0.697 V in sign-off's run): only its partition figures
are used.

Two changes follow. ``flow/views.tcl`` writes each supply stripe of
the partition's abstract as segments of about 5.3 um (one pair of the
partition's M5 straps, where it draws its current from the stripe),
each overlapping the next by a micron so that any via that the top
drops on a stripe lies inside one segment. The M6 free-track check
reads the same 1,654 of 4,834 tracks free (34.2%) on the new abstract.
``flow/decoder/bumps.tcl`` gives each bump a 16 um pad that feeds every
M9 strap of its net under it, with points one strap width apart along
each such strap (``bump_pad`` in the settings).

2. The register files at the west edge
======================================

With the partitions at 2.5 mV the worst nodes were the register files
at the west edge: 18.2 mV (VDD) and 27.4 mV (VSS) on the grid stage's
database of run 29 (grid only, partitions and files drawing). Their
M4 supply pins met the core grid's 0.12 um M5 straps at two places,
with one or two cuts to M6 at each crossing, and one M7 strap of each
net; the nearest VSS bumps stand 30 um east of them. Variants of the
top's grid stage, each analysed alike:

======================================================= ========= =========
Variant                                                 VDD mV    VSS mV
======================================================= ========= =========
Run 29's grid (M8/M9 1.6 um at 10.8/10 um)              18.2      27.4
Core M5 straps 0.216 um                                 14.8      23.8
Files' own M5 straps (0.216 um at 1.8 um)               10.6      21.0
That and M8/M9 2 um at 5.4/5.0 um                       8.2       9.5
That and M9 at 10 um                                    8.7       10.3
Files' M5 straps 0.312 um at 1.35 um, M8/M9 as above    7.0       9.7
Files' M5 and M7 (2.7 um) straps, M8/M9 at 5.4/5.0 um   5.6       7.1
======================================================= ========= =========

The last row is the grid now (commit 87af394): M8 and M9 carry no
signal at the top, and 2 um is the widest that pdngen allows on them.
On run 29's placement with it and the new feed points, the own analysis
reads 5.6 mV (0.80%) on VDD and 7.2 mV (1.02%) on VSS, both at the
register files, and 1.1 to 1.6 mV at the partitions, against 1.5%
(10.5 mV). ``signoff/fec_decoder.bumps.toml`` was generated again from
the new grid (162 VDD and 144 VSS bumps, 5,112 and 4,608 points).

3. Run 29: the top to global route on run 27's views
====================================================

Run 29 took the top from synthesis to global route on run 27's views
with the new abstract and grid (commit 87af394), to try the grid, the
tree's root nets without their non-default rule (the six markers of
runs 26 and 28 were on such nets) and a hold pass after the tool's
hold repair at global route. Placement +74.2 ps, tree +20.0 ps and hold
+9.6 ps; at global route 77 nets lost their rule, the leaves were
padded again (230 pads), the tool put 335 hold buffers and the pass 2
more, and the stage ended at setup +7.4 ps and hold +10.0 ps with no
overflow. Run 28 had ended its global route at hold -14.3 ps after
the tool's repair stopped short (RSZ-0064).

Run 29 was then routed to GDS (commit 87af394, the ECO round off): the
detailed router left 3 markers after 10 passes in 27 minutes (run 28:
6 in 53 minutes, with the rule on its root nets), peak 14.8 GB. Two are
M6 shorts between the output stage's gated clock nets
(``clknet_0_u_output/_3394_``, ``clknet_3_6_0_u_output/_3394_``) and a
framer band's blockage near (710.4, 126.7) um, so taking the rule off
did not clear that spot; the third is an M6 short between
``response_address[4]`` and partition 0's abstract at (42.1, 33.1) um.
Extracted, the flow reads setup +10.0 ps (TNS 0) and hold -14.8 ps
(TNS -63.5 ps, 7 endpoints), all from input ports: ``scan_in[0]`` to
``scan_in[3]`` into partition 0's scan inputs (-6.2 to -14.8 ps),
``scan_in[4]`` into the receive FIFO's synchronizer (-9.7 ps) and
``core_rst_n`` into its synchronizer (-5.3 and -4.1 ps); at global
route each had read +10 ps or more. Slew: 0.392 ns at
``staged_value[16]/D``, 0.334 ns at ``place1814/A`` and 0.321 ns at
``staged_value[7]/D`` against 0.32 ns. The routed picture is
``fec_decoder_routed.png`` (run 29).

4. The partition's setup miss on run 27
=======================================

Sign-off's worst path on run 27 (``build/signoff/fec_iteration/timing``,
read here) launches at 467.0 ps through a clock gate and is captured at
398.8 ps. Read again on run 27's database with its extracted
parasitics, the capture leaf's late arrival is 452.4 ps: 398.8 ps is
its early arrival with the SDC's 5% derate, against the launch's late
arrival with +5%. The two clock paths part at the root's second buffer,
so about a tenth of the 440 to 470 ps of insertion stands against
every such path; the record of run 27 had read the 398.8 ps as a leaf
that extraction made earlier than global route had.

A probe on the same database (kept under the cache, not in the
repository) read, for each register leaf that captures a setup miss,
the worst slack at its registers' data pins (capture), at their
outputs (launch) and the hold slack at their data pins and scan
inputs. Of the 210 leaves behind the 2,009 misses, 205 had launch
slack enough for the delay that they wanted; the data pins' hold
slack ran from 10.4 ps (median 36.2 ps) and the scan inputs' from
-1.5 ps (median 10.6 ps). ``flow/skew_pass.tcl`` pads such leaves in
the ECO stage from that slack in one pass, and clock gates whose
enables miss likewise at their clock pins (section 5).

5. Run 30: the partition's ECO round on run 27
==============================================

Run 30 is the ECO stage on run 27's routed and filled database, with
the round switched on at the partition (``eco_rounds 1``). Three tries
stopped before the one that ran through:

* The first padded 169 leaves with 234 pads (setup -70.1 to -48.4 ps,
  TNS -40.0 to -7.3 ns, hold -11.2 to -22.6 ps before the hold pass).
  The tool's setup repair that followed had changed nothing on its
  1,280 endpoints after 20 minutes and was stopped; the round now
  leaves it out at the partition (``eco_setup_repair 0``).
* The second, with the clock gates padded too, stopped on SIGSEGV:
  the pass read pins' slack inside its loop over the paths, and the
  search freed the paths. The pass now reads the endpoints first.
* The third padded 196 leaves and gates with 262 pads (setup -46.2 ps,
  TNS -6.9 ns), put 972 hold buffers on 881 endpoints and 64 slew cells,
  removed the wiring of all 76,261 routed nets, and stopped at the
  global router's incremental end on GRT-0232 (congestion) after 25
  minutes. The round's global route now allows congestion, as the
  global-route stage's own end does.
* The fourth try routed all nets again in 1 h 38 min (33,014
  violations after the first pass, 16 after the eighth, peak 36.7 GB)
  and stopped at fill on DPL-0050: the round's filler list named the
  settings' one threshold flavour, and its routed database was not
  written. The round now takes the fill stage's list of every flavour
  (``fill_masters``) and writes its routed database before fill.
* The fifth try was stopped at its detailed route's start by a watch
  of our own, which ends the round when free memory falls under
  3.5 GB (1,985 MB at the time), while the top's sign-off run was in
  DRC and LVS. A sixth was stopped by hand for the top's second drop
  run (section 6).

Run 27 therefore stays the partition on record; the round has not yet
finished once.

6. The top's sign-off run on run 29
===================================

``signoff run signoff/fec_decoder.toml -j 8 --record`` ran on a copy
of run 29's files (top database, GDS and netlists, run 27's partition
GDS and views) in a work tree of commit 066b89a under the cache, so
that the partition's ECO could write the build folder meanwhile. It
took 81 minutes and ended in ``SIGNOFF FAIL``: 23 checks passed, DRC
(518 of 2,590 windows drawn) and LVS (metal traced) among them;
``crossings`` passed with the entries added last session.

* ``ir`` failed only on its two pending rows, under which nothing
  failed: VDD 0.80% (5.59 mV) and VSS 1.03% (7.23 mV), worst at the
  register files. But the copy held no sign-off output of the
  partition, so each partition drew 0 W in that run (and ``power``
  read 28.8 mW for the top alone, the figure that ``--record`` wrote
  to ``signoff.csv``). The own analysis of section 2, with
  206.5 mW a partition, read 0.80% and 1.02% on the same layout. The
  drop was run again with the partition's sign-off output of run 27
  in place (``--only ir,levels``, 18 minutes): 855 mW in all, each
  partition at its own run's 206.5 mW, VDD 0.80% (5.60 mV) and VSS
  1.04% (7.25 mV), worst at the register files, the partitions' pins
  at 1.1 to 1.6 mV. Again only the two stale rows failed, and
  ``levels`` read the partition's report as OPEN.
* ``routing`` failed on its stale M5 row; the 3 M6 shorts of section 3
  are on their row.
* ``slack`` is open: hold -6.9 ps at the fast corner over 4 endpoints
  (``scan_in[3]`` into partition 0's scan input the worst, TNS
  -16.4 ps) and -1.4 ps at the typical corner; setup +23.4 ps.
* ``electrical`` failed on a new item: slew at the fast corner, 0.3219
  ns at ``staged_value[16]/D``; at the slow corner 0.392 ns at 3 pins.
* ``clocks`` failed on a new item: clock slew at the typical corner,
  61.4 ps against 60 ps at 2 of 3,025 clock pins
  (``reset_iteration_n[3]/CLK`` the worst).
* ``levels`` is open: in the copy no run of the partition's own had
  judged its GDS.

The pending rows of the top were written again from this run.
