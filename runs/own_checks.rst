.. ------------------------------------------------------------------
.. own_checks.rst  own checks beside sign-off and their faults
.. ------------------------------------------------------------------

=====================================
Own checks beside sign-off
=====================================

1. Checks
=========

Sign-off does not judge the release, threshold voltage, framer band,
utilization, reset and flat timing targets below, so short scripts in
``scripts/`` do. Each prints its figures, ends with a line that reads
``NAME: PASS`` or ``NAME: FAIL``, and exits non-zero on a failure. A
missing input, a file that does not read as a whole netlist, DEF or LEF,
a tool that stops and a run without a verdict all fail. ``make
own-checks`` runs every check on the final results of both levels and
fails at the end if any failed. The checks are listed below.

=============== ====================================== ================================================
Check           Input                                  Rule
=============== ====================================== ================================================
no_256x128      ``1_synth.v``, ``6_final.v`` and       no use of the withdrawn ``fakeram_256x128``. The
                ``6_final.def`` of both levels, every  final netlists and DEFs must exist
                ``.v`` under ``build/views``
slvt_share      ``6_final.v`` (or ``6_final.odb``) of  SLVT cells at most 25% of the standard cells,
                each level                             fill, tap and decap cells left out
m6_free         ``build/views/fec_iteration.lef``      M6 tracks free of pins and obstructions across
                                                       the whole partition, in bands of at least
                                                       7.5 um, hold at least a third of all M6 tracks
utilization     ``6_final.odb`` of each level          cells at most 70% of the core that the macros
                                                       leave free
x_after_reset   RTL of the top and the partitions      no output but ``scan_out`` unknown from the
                                                       release of both resets, five reads answered
flat_timing     ``6_final.v`` and ``6_final.spef`` of  setup and hold slack not negative in ``func``
                both levels, four partition copies     and ``shift``, at the slow and fast corners
=============== ====================================== ================================================

The M6 track count uses the pitch (0.064 um), width and spacing of M6 in
the kit's technology LEF. A track is free when a wire on it keeps the
minimum spacing to every M6 shape of the abstract over the whole width of
the partition. Tracks are taken half a pitch from the partition's south
edge, since the technology LEF gives no offset.

The specification gives the partition's starting utilization (48% with
the macros) and no final bound. The top's four partitions take 79% of its
core by the floorplan, so a bound on cells and macros together would
fail at the top by design. The 70% bound is therefore a sanity bound on
the standard-cell density over the part of each core that macros leave
free, and the utilization with macros is reported beside it. The
placement check of sign-off reports the same utilization figure without
a bound.

For ``x_after_reset``, Yosys elaborates the RTL first (``read_slang``,
``proc`` and ``bwmuxmap``, without optimization) into one plain Verilog
module, because Icarus 13 reads neither the package imports in module
headers nor the ternaries on unpacked arrays. In that form a decision on
an unknown select merges both sides instead of taking the ``else``
branch, so the run is, if anything, more pessimistic than one on the
RTL itself.
The bench (``scripts/x_after_reset_tb.sv``) holds both resets for 20
core cycles with every register and SRAM word unknown, releases them,
sends five register reads once the FIFO handshake has had 40 receive
cycles, then 44 rows of zeros at the full receive rate. It judges every
output at each core edge up to 1,000 cycles after the last row.
``$isunknown`` is not used, because Icarus returns 1 for some
concatenations of known nets.

``flat_timing`` runs one sta session for each mode and corner, so that
no two corners share a session. The slow corner reads the kit's SS
Liberty files and the fast corner its FF files, each with the typical
SRAM and register file views. The top's SDC is read with the clock tree
built, and the partition's SRAMs get the 10% derate of the partition's
SDC, which the top's SDC does not carry. The flow extracts one SPEF a
level with the kit's single rule set, so both corners read the same
parasitics. With ``--no-spef`` the netlists are timed without parasitics
and with ideal clocks, and the verdict reads ``trial, not a pass``.

2. Runs
=======

No level has a final database yet, so ``make own-checks`` fails on its
missing inputs, as it must. It took 9 minutes 11 seconds, and only
``x_after_reset`` passed. The checks were also run on what exists, the
placed databases of both levels (``3_place``) and the partition's views
for the top's placement. The results are below.

============== ================================================= ===========================================
Check          Input                                             Result
============== ================================================= ===========================================
no_256x128     ``1_synth.v`` and netlists written from           PASS. No withdrawn macro in 12,310 and
               ``3_place.odb`` of both levels, a DEF of the      64,718 instances at synthesis, nor in the
               placed partition                                  72,573 components of the DEF
slvt_share     both ``3_place.odb`` (``--latest``)               trial. Partition 10 of 65,292 cells SLVT,
                                                                 top 1 of 12,083, both 0.0%
m6_free        ``fec_iteration/3_place.lef``                     FAIL. 0 of 4,834 tracks free
m6_free        abstract of ``3_place.odb`` written as the        FAIL. The bands are obstructed. 2,504
               hand-off views are                                tracks are free, but only between the M6
                                                                 straps, in runs under 7.5 um
m6_free        abstract of ``3_place.odb`` without the band      PASS, before routing. 2,087 of 4,834 tracks
               blockages                                         free (43.2%) in 13 bands
utilization    both ``3_place.odb`` (``--latest``)               trial. Partition 50.5%, cells 29.5% of the
                                                                 free core. Top 79.8%, cells 4.6%
x_after_reset  RTL of the working tree                           PASS. 14,815 cycles, 5 reads answered, 956
                                                                 row beats (4 rows) delivered
flat_timing    both ``1_synth.v``, ``--no-spef``                 FAIL (trial). Setup -338.5 ps in ``func``
                                                                 slow, hold -14.0 to -28.6 ps everywhere
flat_timing    netlists of both ``3_place.odb``, ``--no-spef``   FAIL (trial). Setup +176.6 ps in ``func``
                                                                 slow, hold -11.7 to -28.6 ps everywhere
============== ================================================= ===========================================

The flat trials give the slack per mode and corner below, on the placed
netlists with ideal clocks and no parasitics.

====== ====== ============ ===========
Mode   Corner Setup ps     Hold ps
====== ====== ============ ===========
func   slow   +176.6       -11.7
func   fast   +357.6       -16.4
shift  slow   +557.6       -28.6
shift  fast   +719.8       -19.3
====== ====== ============ ===========

Hold is not repaired before the clock tree, so the negative hold slack
of the trials is expected there and says nothing about the routed
design. The synthesized netlists miss setup on unbuffered nets of high
fanout, which placement repairs.

The ``x_after_reset`` run took 9 minutes 12 seconds, of which Icarus's
compilation takes about 4.5 minutes and the simulation about 4. The
flat trials took 1 minute 52 seconds (synthesized netlists, 3 threads)
and 2 minutes 31 seconds (placed netlists, 2 threads) for all four
sessions.

3. Findings
===========

The partition's views for the top's placement are written with
``write_abstract_lef -bloat_occupied_layers``, which covers the whole of
M6 with one obstruction, so the top sees no free track over the
partition. Without that option, as the hand-off views are written,
``write_abstract_lef`` still writes the partition's routing blockages as
obstructions. The band blockages of the partition's database then become
M6 obstructions over exactly the reserved bands, and only the tracks
between the bands are free. An abstract written from the placed
partition in this way blocks every band (13 rectangles of 8 um across
the partition). The views must be written from a copy of the database
whose M6 band blockages have been removed, as the passing run of
section 2 was. Until then ``m6_free`` fails on them.

4. Planted faults
=================

``make own-faults`` writes a bad copy of each check's input into
``build/own/faults`` with ``scripts/plant_fault.py``, runs the check on
it and fails if the check passes. A fault that finds nothing to change
stops the target. Its inputs default to the final results, and the run
below used the placed partition instead (``OWN_FAULT_NETLIST``,
``OWN_FAULT_ODB``, ``OWN_FAULT_LEF`` and ``OWN_FLAT_ARGS`` set to the
files of section 2). It passed in 4 minutes 42 seconds, and each check
failed as shown below.

============== ================================================ ===================================================
Check          Fault                                            Output
============== ================================================ ===================================================
no_256x128     the first ``fakeram_256x64`` of the partition's  ``FAIL: build/own/faults/withdrawn.v:
               netlist made a ``fakeram_256x128``               fakeram_256x128 \ring/gen_macro[0].memory/macro``
slvt_share     every other LVT cell of the partition's netlist  ``FAIL: build/own/faults/slvt.v: SLVT share
               made its SLVT twin                               50.0% is above 25%``
m6_free        an M6 obstruction over the south half of the     ``FAIL: 870 of 4834 M6 tracks free (18.0%) in 6
               partition's abstract                             bands of 7.5 um or more, fewer than a third``
utilization    the partition's core cut to its southern half    ``FAIL: build/own/faults/core.odb: cells take
                                                                102.5% of the core left by macros, above 70%``
x_after_reset  the output stage's reset tied inactive in a      ``x_after_reset: FAIL, outputs unknown in 1104
               copy of ``fec_decoder.sv``                       cycles after reset``
flat_timing    the core clock period of the ``func`` SDC cut to ``FAIL: func slow: setup slack -429.4 ps``
               a third (303 ps)
============== ================================================ ===================================================

Hold already fails in the flat trial without the fault, so the period
fault shows only in the setup slack, which falls from +176.6 ps to
-429.4 ps. Missing final files, truncated netlists and DEFs, and an
empty LEF were also seen to fail their checks.

5. Routed partition
===================

On the routed partition (run 10 of ``third_routing.rst``) the checks
that read one level were run on their own, since the top has no final
files yet, so ``make own-checks`` still fails on the top's:

.. code-block:: text

   build/fec_iteration/6_final.v: 77468 cells, LVT 74948, SLVT 2520, RVT 0, SLVT share 3.3%
   slvt_share: PASS, every level at most 25% SLVT
   build/fec_iteration/6_final.odb: core 47138 um2, cells 10594 um2, macros 14045 um2, utilization 52.3%, cells over the core left by macros 32.0%
   utilization: PASS, cells at most 70% of the core left by macros at every level
   no_256x128: PASS, no fakeram_256x128 in 3 files
   m6_free: PASS, 1654 of 4834 M6 tracks free (34.2%) in 13 bands of 7.5 um or more

``no_256x128`` read the partition's ``1_synth.v``, ``6_final.v`` and
``6_final.def``; ``m6_free`` read ``build/views/fec_iteration.lef``.

The whole ``make own-checks`` then ran once the top's final files
existed (run 12). All checks passed but ``flat_timing``, which times
the top's netlist with four copies of the routed partition's netlist
and both levels' SPEF:

.. code-block:: text

   Mode   Corner Setup WNS ps  Hold WNS ps
   func   slow         -109.1        -96.0
   func   fast          163.4        -55.7
   shift  slow          522.9       -130.4
   shift  fast          702.4        -74.2

``make own-checks`` ended with ``own-checks: FAIL: flat-timing``.
Flat, hold misses by up to 130.4 ps, far more than either level's own
timing shows (partition -15.3 ps, top -26.9 ps): the paths across the
partition's edge were not traced yet.

6. Open
=======

``x_after_reset`` runs on the RTL only. A run on the
netlists was left out, because the kit ships cell models for RVT names
alone and Icarus needs minutes for the RTL already.
