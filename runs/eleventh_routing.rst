.. ------------------------------------------------------------------
.. eleventh_routing.rst  partition run 46: run 43 rebuilt, an ECO round
.. ------------------------------------------------------------------

======================================================================
Run 43 rebuilt, chains by leaf read down, the partition's ECO round
======================================================================

The build folder did not survive since the last session: the cache
folder was empty, and with it the copies of runs 27, 43 and 44 and the
ECO round on run 43 that had been started at the end of the session
before. Everything below was built again from the committed files.

1. Run 43 rebuilt (run 46)
==========================

With the chain order by clock leaf left out of the partition's settings
(commit 996809f), ``make build/fec_iteration/5_3_fill.odb`` was run from
an empty build folder. Synthesis took 2 minutes, the floorplan stages
under one, global placement 7 and the detailed placement 3. Every
figure matched run 43's to the last digit:

.. code-block:: text

   Placement: 64112 cells, 442 SLVT (0.7%)
   Timing: setup WNS 34.4 ps, TNS 0.0 ps, hold WNS 11.6 ps (ideal clocks)
   Clock: 6451 scan hold buffers on 4330 scan inputs
   Clock: 17 cells added by setup repair, 8947 hold buffers
   Clock: insertion mean 416.2 ps, min 369.1, max 479.1 ps
   Timing: setup WNS -15.5 ps, TNS -46.3 ps (slow), hold WNS 9.1 ps (fast)
   Route: before repair, setup WNS -32.2 ps, TNS -566.0 ps (slow), hold WNS -6.1 ps (fast)
   Route: after padding on routed clocks, setup WNS -32.0 ps, TNS -93.9 ps (slow), hold WNS -18.3 ps (fast)
   Route: 1186 hold buffers on 1138 endpoints in one pass
   Timing: setup WNS 16.6 ps, TNS 0.0 ps (slow), hold WNS 4.2 ps (fast)
   [INFO DRT-0199]   Number of violations = 27512.

The flow since commit 6fa81e7 changed only the constraints of the
resets (the cut on them removed, a removal budget on the reset port),
which moved none of these figures. Run 46 is run 43 with the same
detailed route, carried on by the ECO round below.

2. The chain order by clock leaf at global route (run 44 read down)
===================================================================

Run 44's tree (chains stitched by clock leaf, 1,639 hold buffers against
8,947) was built again and taken through the global route in a probe
session (the stage's global route, then the stage's slew repair and
leaf pads, with the timing read at each step):

.. code-block:: text

   Probe: before hold misses SI 2 other 327; setup misses SI 0 other 367; WNS -49.1 / -78.4
   Probe: after slew repair hold misses SI 3 other 356; setup misses SI 0 other 347; WNS -49.3 / -90.8
   Probe: after leaf pads hold misses SI 14 other 273; setup misses SI 0 other 104; WNS -32.5 / -80.1

No scan input misses setup, and only a few miss hold: the misses are
functional. The worst hold paths end at the SRAMs' write-data pins of
``ring/gen_macro[4]`` and ``[5]``, whose clock arrives 80 ps late at
the fast corner (300.3 ps against 220.3 ps in run 43's global route).
The tree is the same in both runs; what differs is the route of one
clock net. ``delaynet_14_core_clk`` feeds the two SRAMs' clock buffers
and six register leaves, from (56.3, 205.7) um to as far as
(19.0, 224.4) um:

========================================= ============ ============
Figure                                    Run 43       Run 44
========================================= ============ ============
Global-route wire of the whole partition  931,394 um   944,418 um
Wire of ``delaynet_14_core_clk``          97.5 um      283.3 um
Its wire capacitance                      16.1 fF      44.0 fF
``clkbuf_macro_14`` delay (fast)          46.8 ps      135.1 ps
========================================= ============ ============

The re-stitched chains add 13 mm of route, and the global router, to
clear the congestion it meets, detours that clock net by 186 um. A
second trial with the chain order's wire cost raised from 0.1 to
0.3 ps/um (305 scan hold buffers, 1,745 hold buffers in all, setup
TNS -151.5 ps after the tree) kept that net at 121.4 um, but then
detoured a write-data net of the same SRAM column (``ring/place10471``,
99.1 fF, 741 ps on the buffer after it): setup -294.1 ps and hold
-54.7 ps before repair. Both trials meet the same cause: the routes
into the SRAMs' pin edges have no room for the chains' extra wire, and
the global router's detours there reach clock and data nets alike. The
order stays out of the partition's runs; a version that keeps the
chains' hops out of the SRAMs' pin channels is the next step for it.

3. The ECO round on run 46
==========================

The round of ``flow/eco.tcl`` ran on run 46's filled database with the
partition's settings of commit 996809f plus two changes: the round
removed only the wiring of the nets it touched, and the nets named in
the detailed route's marker report were to lose theirs too. On the
extracted parasitics:

.. code-block:: text

   ECO: round 1, before: setup WNS -42.4 ps, TNS -589.7 ps (slow), hold WNS -1.6 ps, TNS -2.5 ps (fast)
   ECO: round 1, 35 clock pads on 35 register leaves and clock gates
   ECO: round 1, after the clock pads: setup WNS -42.4 ps, TNS -102.0 ps (slow), hold WNS -5.8 ps, TNS -81.8 ps (fast)
   ECO: round 1, 236 hold buffers on 236 endpoints in one pass
   ECO: 0 nets over the slew limit on the extracted parasitics, 0 buffers
   ECO: round 1, 6 cells added by slew repair
   ECO: round 1, 0 nets with a routing marker rerouted too
   ECO: round 1, 277 cells added, 1160 nets rerouted (883 had wiring)
       Completing 30% with 1378056 violations.

The clock pads took TNS from -589.7 to -102.0 ps but left the worst
path where it was (section 4). The detailed route, with the wiring of
the 76,000 untouched nets in place and guides for all of them, read
1,378,056 violations a third of the way through its first pass, as the
top's round on run 28 had read 488,669, and was stopped. The marker
net was not found: the database holds the name with its brackets
escaped, as the report writes it (``ring/macro_read\[383\]``), and the
round had looked it up unescaped. ``flow/eco.tcl`` now looks the name
up as written first. The settings go back to removing every net's
wiring in a round, and run 46 was finished with no round: its final
stage is run 43's to the digit.

.. code-block:: text

   Route: 1 violations after 8 passes
   Final: setup WNS -42.4 ps, TNS -589.7 ps (slow), hold WNS -1.6 ps, TNS -2.5 ps (fast)

4. Run 46's worst path read again
=================================

The record of run 43 put the capture register of the worst path under
a clone of the bank's clock gate. Read with the whole clock path on
the extracted parasitics, it is not: ``bank/gen_lane[37].accumulator/sum[6]``
hangs on the register tree that the flow builds apart from the SRAMs'
(``core_clk_regs``), with no gate, while the launching lane-select copy
sits below a clone of the stream's gate.

.. code-block:: text

     2   12.5   23.4   42.7  120.0 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     1    1.5   22.7   25.5  359.2 ^ stream/_4026__clone1/GCLK (ICGx1_ASAP7_75t_L)
     4    8.3   18.3   31.3  390.5 ^ clkbuf_0_stream/_2076__clone1/Y (BUFx12_ASAP7_75t_L)
    13   14.3   24.4   35.0  425.5 ^ clkbuf_2_1__f_stream/_2076__clone1/Y (BUFx12_ASAP7_75t_L)
                25.0    2.2  427.8 ^ stream/accumulate_high_select[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     1    4.6   14.1   29.4 1006.3 ^ delaybuf_31_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    4.4   13.7   25.8 1032.2 ^ delaybuf_32_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    2.3   11.6   24.7 1056.8 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     ...
    20   15.0   32.3   41.8 1257.1 ^ clkbuf_leaf_5_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
                32.6    1.6 1258.7 ^ bank/gen_lane[37].accumulator/sum[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -27.3 1231.4   clock uncertainty
                        9.4 1240.8   clock reconvergence pessimism
                            -42.4   slack (VIOLATED)

The two paths part after the third buffer from the port (77 ps), so
only 9.4 ps come back as reconvergence pessimism. The register has
648 ps of slack on the paths it launches and 52.7 ps of hold slack at
its data pin (18.9 ps at its scan input), so it alone could take two
clock pads; the skew pass pads a whole leaf and keeps to the tightest
of its 20 registers, and left this leaf unpadded. The lane-select copy
leaves arrive late because they sit two buffer levels below a gate
clone; the bank's ungated leaves do not.

Over the whole partition, the extracted register clock arrivals lie on
average 33.0 ps before the placement estimate of the same database
(slow corner; by unit: bank -31.7, stream -24.9, assembly -38.6,
decoder -42.7, write-back -23.1, ring -28.5, departure -15.9 ps), and
the gap ranges from 0.6 to 69.3 ps from one register to the next: the
tree built and balanced on estimates is not balanced once routed.
Balancing the ungated register tree against the gated subtrees, and a
skew pass that pads the registers that capture a miss rather than the
whole leaf, are the next steps on this path.

5. Partition sign-off run 9, on run 46
======================================

``signoff run signoff/fec_iteration.toml -j 8 --record`` ran on run 46's
files beside the top's flow, in 33 minutes:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 567 s
           fail setup/func/SS: -0.042375 ns (at least 0), stream/accumulate_high_select[29]$_DFFE_PP_/QN to bank/gen_lane[37].accumulator/sum[6]$_DFF_P_/D; 97 of 19534 endpoints miss, by 0.5897 ns in all
           fail hold/func/FF: -0.001612 ns (at least 0), stream/plan_next[39]$_SDFFE_PN0P_/QN to stream/stage2_low_word[7]$_DFFE_PP_/D; 2 of 19534 endpoints miss, by 0.002464 ns in all
   OPEN  routing      4 of 5 items passed, 1980 s
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: obstruction: and ring/macro_read[383] at 128.388 201.084 um
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN fec_iteration (not signed off): 26 passed; open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but slack and routing passes (electrical now passes, its
slew row removed), and those two are open on their pending rows: the
run is ``SIGNOFF OPEN``, not a pass. The figures written to
``runs/signoff.csv`` are run 8's to the digit (power 204.09 mW, wire
789,970 um, outline 48,372 um2). The setup row's text now names the
capture register's tree as read in section 4.

6. Hand-off constraints
=======================

The project's SDCs take the port budgets against the register clock
pin nearest the mean arrival, with procedures of the sign-off tool's
``sdc.tcl``, so a hand-off SDC copied from ``constraints/`` did not
read without that tool. ``make handoff`` now writes each level's SDC of
each mode with ``write_sdc`` on the final database and its extracted
parasitics (``scripts/handoff_sdc.tcl``), the reference pin named, and
a second session reads the written file back and must give the same
worst slack on the whole level, on the input paths and on the output
paths, setup and hold, as the source SDC. On run 46:

.. code-block:: text

   Handoff SDC: port budgets of core_clk against bank/hold[60][8]$_DFFE_PP_/CLK
   Handoff SDC: build/fec_iteration/fec_iteration.func.handoff.sdc, 1 reference pins, 907 lines
   Handoff SDC slack: setup -42.375 ps, hold 15.071 ps; inputs 94.422 / 17.818 ps; outputs 35.860 / 89.288 ps (source SDC)
   Handoff SDC slack: setup -42.375 ps, hold 15.071 ps; inputs 94.422 / 17.818 ps; outputs 35.860 / 89.288 ps (written SDC)

The comparison was seen to fail once on a bad input: with the written
file's reference pin changed to ``bank/hold[61][8]``, the read-back
session gave inputs 77.991 / 32.241 ps and outputs 52.292 / 74.865 ps,
which the make rule rejects. Both timing lines are at the slow corner
(the hold figure there is not the fast corner's).

7. Run 47: the top on run 46's views
====================================

The top was built from synthesis on run 46's routed views (written one
corner a session by ``make views``), with the flow of this session. It
took three starts:

* The first reached the detailed route and stopped at once on
  ``DRT-0218`` (guide not connected) for ``reset_east_n`` and
  ``u_output/net1505``. ``flow/band_guides.tcl`` had taken a layer
  change in a band for a stub, since the net's last M7 guide ended on
  the stack's lower edge rather than across it, and dropped the stack
  with nothing to join the M7 to the M5 (the net's guides were listed
  from the database). An M7 guide now joins a stack where it overlaps
  or abuts it (commit 2793914). The same start's global route read
  setup -870.0 ps before repair and -1,002.9 ps after it, all on paths
  from ``core_rst_n`` under the SDC's 900 ps reset bound: the flow's
  max input delay at the port, taken against the register clock pin
  nearest the mean arrival, carried that pin's latency (1,153 ps at the
  top) into a bound that ignores clock latency.
* The second, with that max delay set at the clock's edge and no
  reference pin, read hold -1,126.3 ps before repair at the reset
  ports: OpenSTA keeps one input delay a port and clock edge, and the
  max delay took the reference pin from the min. It was stopped.
* The third sets only the min delay against the mean arrival (commit
  3646111); the 900 ps bound is then not timed in the flow, as before
  commit 4e2ba71, and sign-off times it.

.. code-block:: text

   Clock: 4 cells added by setup repair, 1996 hold buffers
   Timing: setup WNS 24.0 ps, TNS 0.0 ps (slow), hold WNS 9.7 ps (fast)
   Route: before repair, setup WNS 28.2 ps, TNS 0.0 ps (slow), hold WNS -118.2 ps (fast)
   Route: after padding on routed clocks, setup WNS 18.3 ps, TNS 0.0 ps (slow), hold WNS -95.8 ps (fast)
   Route: 222 hold buffers at global route
   Route: 274 hold buffers on 141 endpoints of input-port paths in one pass (margin 35.0 ps)
   Route: 186 hold buffers on 177 endpoints of block and macro paths in one pass (margin 30.0 ps)
   Route: M6 guides in the bands: 262 layer changes moved out, 65 dropped with their M7 stub, 0 left
   Timing: setup WNS 24.6 ps, TNS 0.0 ps (slow), hold WNS 9.6 ps (fast)
   Route: 1 violations after 10 passes
   Final: setup WNS 26.8 ps, TNS 0.0 ps (slow), hold WNS -1.4 ps, TNS -1.6 ps (fast)

The global route had no overflow (243,121 um). The detailed route took
24 min 25 s on 10 threads (peak 13.0 GB) and left one marker, an M5
spacing between ``VDD`` and ``scan_out[3]`` at (661.51, 0.57) um, at
the die's south edge where that port's pin lies; none lies in a band,
and ``scripts/band_free.py`` passes on the routed DEF:

.. code-block:: text

   band_free: PASS, 1625 of 1625 M6 tracks free in 13 bands across the die

The hold miss (-1.4 ps, TNS -1.6 ps) is inside the top, from
``u_output/out_data[35]`` (launch 614.1 ps at the fast corner) into
``u_output/queue[2][35]`` (capture 697.2 ps). The area is 196,957 um2
of cells, taps, macros and partitions.

8. Flat timing of run 47 with run 46
====================================

``scripts/flat_timing.py`` timed the top's final netlist and SPEF with
the four partitions' own netlist and SPEF in sta, beside the top's
sign-off run. The whole set of modes and corners did not fit beside
it, so the fast corner ran first, one mode a session (``--modes func
--corners fast``, 23 minutes with the sign-off run loading the
machine):

.. code-block:: text

   func   fast          146.8        -24.0
   FAIL: func fast: hold slack -24.0 ps
   Slack: setup 146.8 ps, hold -24.0 ps, setup TNS 0.0 ps, hold TNS -707.9 ps

The misses are the partitions' output paths into the spine registers:

.. code-block:: text

    627.0  627.0   clock network delay (propagated)
      0.0  627.0 ^ u_iteration1/departure/next_word[47]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     33.2  660.2 ^ u_iteration1/departure/next_word[47]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      8.7  668.9 v u_iteration1/departure/_1026_/Y (NOR2x1_ASAP7_75t_L)
     14.4  683.2 v u_iteration1/output11472/Y (BUFx2_ASAP7_75t_L)
      0.8  684.0 v u_spine1/out_data[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    717.9  717.9   clock network delay (propagated)
    -23.5  702.4   clock reconvergence pessimism
      5.6  708.0   library hold time
                   -24.0   slack (VIOLATED)

The top's own final stage, timed with the partition's fast view, met
hold on these paths with the 30 ps margin its global route gives block
paths (its worst hold, -1.4 ps, is inside the output stage): the view
and the flat netlist disagree by about 25 ps here, as run 28's flat
timing with run 27 did (-26.1 ps). The views are written without the
SDC's input driver, so that known cause is out; which part of the
partition's clock and output path the view carries differently is not
read down yet. Until it is, the top's hold margin on block paths
(``block_hold_margin``) must cover the gap: 55 ps instead of 30 is the
next top run's setting to judge.

The shift mode at the fast corner was then timed alone (``--modes shift
--corners fast``): setup +713.9 ps, hold +4.4 ps (run 28 with run 27:
-20.5 ps). The slow corner of either mode was not run this session, so
flat timing has no pass on record: the functional fast corner fails
and two of the four runs are missing.

9. Top sign-off run on run 47
=============================

``signoff run signoff/fec_decoder.toml -j 12 --record`` ran on run 47's
files with run 46's views and sign-off results, in 60 minutes (the
flat timing runs of section 8 beside it):

.. code-block:: text

   FAIL  slack        43 of 45 items passed, 1890 s
           fail hold/func/FF: -0.001401 ns (at least 0), u_output/out_data[35]$_SDFF_PN0_/QN to u_output/queue[2][35]$_DFFE_PP_/SI; 2 of 6760 endpoints miss, by 0.001646 ns in all
           fail hold/shift/FF: -0.001401 ns (at least 0), u_output/out_data[35]$_SDFF_PN0_/QN to u_output/queue[2][35]$_DFFE_PP_/SI; 2 of 6760 endpoints miss, by 0.001646 ns in all
   PASS  drc          3 of 3 items passed, 3301 s
   FAIL  routing      5 of 8 items passed, 3621 s
           fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: VDD and scan_out[3] at 661.524 0.573 um
           fail pending/rules/Short/M6: nothing fails under the pending row fec_decoder:routing:rules/Short/M6: remove the row
           fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row fec_decoder:routing:rules/Metal_Spacing/M6: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL fec_decoder (not signed off): 26 passed; failed: routing, slack; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup reads +28.8 ps, power 845.47 mW with the four partitions, the
die 250,690 um2 against the 254,000 um2 goal (passes), 213,800 um of
wire. DRC, LVS, the drop, electrical, clocks, crossings, equivalence
and gate simulation pass. The run fails on the two run-36 routing rows,
under which nothing fails any more (removed: run 36's M6 shorts and
spacing marker are gone), on the new M5 marker and on the 1.4 ps hold
miss, both now on pending rows with their figures, and it is open on
the partition's level. ``runs/signoff.csv`` took the run's figures,
the top bench's busy-share figures among them (26.42 to 26.83% per
macro in partition 0 at the workload's error density).

Once the top's sign-off run had ended, the slow corner of both modes
ran side by side on the idle machine (15 minutes):

.. code-block:: text

   shift  slow          540.6         19.8
   FAIL: func slow: setup slack -42.4 ps
   FAIL: func slow: hold slack -42.6 ps

Setup at the slow corner is the partition's own miss (-42.4 ps, the
same path in each copy). The hold miss at the slow corner is the same
partition-output path as at the fast corner, larger: the departure
register launches at 1,008.5 ps and the spine register captures at
1,187.6 ps, 179 ps later, less 40.3 ps of reconvergence pessimism. The
top's sign-off run, which times the partition by its slow and fast
views, met hold at both corners on these paths, so the views hide about
40 ps at the slow corner and 25 ps at the fast one. Flat timing of run
47 with run 46 therefore fails in the functional mode at both corners
and passes in shift at both.
