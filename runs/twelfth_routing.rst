.. ------------------------------------------------------------------
.. twelfth_routing.rst  decoder mends, partition run 48, top run 49
.. ------------------------------------------------------------------

======================================================================
Decoder mends laid out: partition run 48, top run 49
======================================================================

The RTL changed in four places (the thesis's interleave, a zero locator
when delta_7 is not zero, a deeper flip queue with two or three root
engines, DROPPED_READS kept at the response queue), and the top's grid
lost its M7 straps over the partitions. Both levels were laid out again
from synthesis on an empty build folder.

1. Function
===========

The test gate of ``make ci`` without its flow part was run on commit
9758e41, the RTL of the layout (``make test-model test-function
bench-faults bench-engines``):

.. code-block:: text

   41 passed, 2 xfailed in 8.96s
   PASS  bench        12 of 12 items passed, 14 s        (fec_iteration)
   PASS  coverage     3 of 3 items passed, 18 s
   PASS  mutants      2 of 2 items passed, 153 s
   PASS  bench        11 of 11 items passed, 25 s        (fec_decoder)
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 468 s
   bench-faults: every assertion fails on its fault
   bench-engines: PASS with ROOT_ENGINES = 2 and 3

The figures of those runs are below.

========================= =============== ===============
Figure                    fec_iteration   fec_decoder
========================= =============== ===============
Lines covered             99.9%           99.8%
Branches covered          99.9%           99.8%
Mutants killed            90.0%           93.3%
Control mutants killed    80.0%           85.0%
Line rate (workload)      n/a             115.21 Gb/s
Lost beats                n/a             0
Latency beyond 40 rows    n/a             33 cycles
========================= =============== ===============

Each new bench run fails on the RTL of commit fa3c3f7 and passes on the
mended RTL, as below (runs of the branches that wrote them, on copies of
the older RTL).

============== =========================================================== ================================
Run            On the RTL of fa3c3f7                                       Mended
============== =========================================================== ================================
``locator``    with the interleave mended alone: ``report of slot 12:      ``BENCH PASS``, 103 flips
               corrected 1 uncorrectable 0 ..., expected 0 1 1 0``
``interleave`` ``report of slot 8: corrected 9 uncorrectable 55 ...,       ``BENCH PASS``
               expected 0 0 1 1``
``rate``       ``report of slot 10: corrected 187 uncorrectable 0 enabled  ``BENCH PASS`` at 2 and 3
               1 late 1, expected 192 0 1 0`` at 2 and 3 engines           engines, late reports 0
``read_drops`` ``read 27: DROPPED_READS 1, expected 4, with the 4 reads    ``read 27: DROPPED_READS 4``,
               before it discarded``                                       ``BENCH PASS``
============== =========================================================== ================================

The two model tests that stay in as listed misses measure the thesis's
interleave. At 4e-3 four iterations leave 5,225 of 28,758 errors in rows
40 to 259 (8 with the lane rotation before); at 3.5e-3, 1,394; at 3e-3,
281; at 2e-3, 14 (the last three figures from the interleave's own
trial runs of the model, without the locator rule). The thesis code lets
codeword c of rows n and n - j (j = 1 to 8) share 64 bits, so four
errors there stall both.

The four-state run after reset (``make own-x-after-reset``) on the same
RTL passed, now that Icarus reads the SRAM model without its monitor:

.. code-block:: text

   14815 cycles judged, 44 rows sent, 956 row beats and 5 read responses delivered
   x_after_reset: PASS, no unknown output after reset, 5 reads answered, 956 row beats delivered

Its planted fault (the output stage's reset tied inactive) fails on the
check's own line, ``x_after_reset: FAIL, outputs unknown in 1104 cycles
after reset``, where before the compile stopped and the abort counted
as the fault caught.

2. Partition run 48
===================

Run 48 is ``make build/fec_iteration/6_final.gds build/views/fec_iteration.lef``
on commit fdea387 (the interleave and the locator mend; the flip queue
commit that came after leaves the ROOT_ENGINES = 1 netlist unchanged but
for eight source-line attributes). The detailed route ran on ten
threads. The stages read:

.. code-block:: text

   Placement: 61409 cells, 0 SLVT (0.0%)
   Timing: setup WNS 30.7 ps, TNS 0.0 ps, hold WNS 10.9 ps (ideal clocks)
   Clock: 19 clock gates cloned, 56 clones of at most 64 sinks
   Clock: 6803 scan hold buffers on 4314 scan inputs
   Clock: 6 cells added by setup repair, 9912 hold buffers
   Clock: insertion mean 390.9 ps, min 352.5, max 449.1 ps
   Timing: setup WNS 30.1 ps, TNS 0.0 ps (slow), hold WNS 7.0 ps (fast)
   Route: after padding on routed clocks, setup WNS 2.6 ps, TNS 0.0 ps (slow), hold WNS -8.2 ps (fast)
   Route: 1676 hold buffers on 1620 endpoints in one pass
   Timing: setup WNS 38.4 ps, TNS 0.0 ps (slow), hold WNS 3.1 ps (fast)
   Route: 0 violations after 8 passes
   Final: setup WNS -15.8 ps, TNS -18.1 ps (slow), hold WNS -0.4 ps, TNS -0.4 ps (fast)

The detailed route's passes read 29,869, 7,149, 5,992, 379, 86, 6, 6
and 0 violations in 1 h 52 min. Without the lane rotation, synthesis
gives 61,409 placed cells (run 46: 64,112). The table compares the runs.

======================== ==================== ====================
Stage                    Run 46               Run 48
======================== ==================== ====================
Placement, ideal clocks  +34.4 / +11.6 ps     +30.7 / +10.9 ps
Tree                     -15.5 / +9.1 ps      +30.1 / +7.0 ps
Global route             +16.6 / +4.2 ps      +38.4 / +3.1 ps
Detailed-route markers   1 (M6)               0
Final, extracted         -42.4 / -1.6 ps      -15.8 / -0.4 ps
Final TNS (setup)        -0.59 ns             -18.1 ps
Design area              24,723 um2           24,578 um2
======================== ==================== ====================

The worst setup path is again skew. ``stream/return_beat[5]`` launches
at 418.4 ps and ``assembly/upper_low_powers[3]`` captures at 334.9 ps,
for -15.8 ps. The worst hold path is ``decoder/solver/result_slot[16]``
into ``departure/out_sor`` at -0.4 ps. No ECO round was run.

3. Partition sign-off runs 10 and 11, on run 48
===============================================

``signoff run signoff/fec_iteration.toml`` on run 48 (partition sign-off
run 10) ended in ``SIGNOFF FAIL`` with 24 checks passed, DRC, LVS,
equivalence, gate simulation, the drop and the outline goal among them.
It failed on the figures of the new layout against the recorded ones
(``record``), on the routing row of run 46 under which nothing fails
any more, and on two checks that run 46 had passed:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.015809 ns, stream/return_beat[5]$_DFFE_PP_/QN to assembly/upper_low_powers[3]$_DFFE_PP_/D; 3 of 19292 endpoints miss
         fail hold/func/FF: -0.000442 ns, decoder/solver/result_slot[16]$_DFFE_PP_/QN to departure/out_sor$_SDFF_PN0_/SI; 1 of 19292 endpoints miss
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 35 pins over; worst ring/gen_macro[17].address[0]$_DFFE_PP_/SE 0.3332 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 67.735 ps (at most 60), stream/stage2_plan[14]$_DFFE_PP_/CLK; 1 of 8834 pins over
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed   (die 47,703 um2, at most 49,000)
   figures: synth_cells=62532 die_area_um2=47703 cell_area_um2=10323 wire_length_um=7.695e+05 power_mw=203.55

The slew misses lie on the scan enable's net into one SRAM's address
registers and on one clock pin of the stream, in both modes; the flow's
repairs end at global route, and no ECO round was run on the routed
database. The pending list now has one row for each item that fails
(mode and corner named), and the routing row is gone. Run 11 is the
same run with ``--record``, which wrote run 48's figures to
``signoff.csv``; with the pending rows rewritten it ended in
``SIGNOFF OPEN`` with 25 checks passed, open on slack, clocks and
electrical.

4. Scan shift on the final partition
====================================

``make scan-shift-iteration`` and ``make scan-shift-fault`` now read
``6_final.odb`` by default. On run 48 every chain shifts:

.. code-block:: text

   Chain: 0 on core_clk, 2208 flops, 2116 buffers, 0 blocks, last stream/stage1_data[112]$_DFFE_PP_
   Chain: 1 on core_clk, 2209 flops, 2520 buffers, 0 blocks, last assembly/accumulate_data[88]$_DFFE_PP_
   Chain: 2 on core_clk, 2208 flops, 2577 buffers, 0 blocks, last bank/gen_lane[58].accumulator/sum[3]$_DFF_P_
   Chain: 3 on core_clk, 2209 flops, 2311 buffers, 0 blocks, last bank/gen_lane[63].accumulator/sum[29]$_DFF_P_
   scan_shift: 4 chains, 8834 of 8834 scan flops
   Shift: chain 0 on core_clk, length 2208, measured 2208, 257 of 257 bits right, 0 unknown: pass
   Shift: chain 1 on core_clk, length 2209, measured 2209, 256 of 256 bits right, 0 unknown: pass
   Shift: chain 2 on core_clk, length 2208, measured 2208, 257 of 257 bits right, 0 unknown: pass
   Shift: chain 3 on core_clk, length 2209, measured 2209, 256 of 256 bits right, 0 unknown: pass
   scan_shift: fec_iteration shifts through 4 chains, 431 s

The planted faults on the same netlist each fail on chain 1 alone, or
on the bench's assertion, as the target requires: the cut link reads
``measured none, 0 of 256 bits right, 256 unknown``, the swapped pair
``measured 2208 inverted, 130 of 256 bits right``, and the scan enable
and reset pulses stop on ``scan_shift_tb.sv:97: ... changed during
shift``.

5. The top's grid over the partitions
=====================================

The top's M7 straps crossed the whole die, over the partitions too, and
took about an eighth of M7's tracks there. ``flow/decoder/grid.tcl``
now cuts each M7 strap at the partitions' edges after pdngen. In every
other strap column a stub stays from each via onto a partition M6 pin
to the nearest via up to an M8 strap of its net, so each pin reaches
M8 through a stacked via with a few um of M7. On a trial top on a
placed partition abstract:

.. code-block:: text

   Grid: M7 over the partitions: 113 straps cut, 2128 stubs, 4256 vias kept, 6497 removed
   VDD stubs 266 min 2.0 median 2.5 max 3.724      (one partition)
   VSS stubs 266 min 2.0 median 2.416 max 3.808

A kept column is closed where its stubs stand, so about 6% of M7's
tracks over a partition carry supply metal, against 12% before. The
drop is judged by the top's sign-off run (section 8).

6. The top's hold margin at the partitions' pins
================================================

Flat timing of run 47 with run 46 read the partitions' outputs into the
spine registers 24.0 ps (fast) and 42.6 ps (slow) worse than the
top's view-based timing, which met them with 30 ps of margin at global
route. The margin on paths at partition and macro pins is now 80 ps.
A trial of the top on run 48's tree views read, at global route:

============== ============================== =============== ============
Margin         Block-path hold buffers        Setup           Hold
============== ============================== =============== ============
30 ps          93 on 89 endpoints             +19.8 ps        +10.0 ps
80 ps          2,666 on 1,024 endpoints       +14.0 ps        +10.0 ps
============== ============================== =============== ============

7. Run 49, the top on run 48's views
====================================

Run 49's first global route stopped in the repair's reroute:

.. code-block:: text

   [ERROR GRT-0183] Net net1806: heap underflow during 3D maze routing.

``net1806`` runs from the buffer ``place1806`` in the channel west of
partition 3 (``staged_tag[0]``, from the middle of the south edge) to
16 output queue registers east of it. The Steiner tree of such a net
crosses the partition, where the repair puts its buffers, and the
partition's abstract closes those gcells on every layer. A 1 um
placement keep-out along the blocks' edges, tried first, changed
nothing. The nets that span a block from side to side (65) are now
left out of the global route's repairs (``route_spanning_dont_touch``).

The global route with that change was run by hand in a folder of its
own, from run 49's tree with the committed script at the stage's six
threads, and its database, log and reports were put in the build folder
in place of the stopped stage's; the stamp was written from the
committed inputs. The stages read:

.. code-block:: text

   Placement: 12625 cells, 177 SLVT (1.4%)
   Timing: setup WNS -115.4 ps, TNS -17993.9 ps, hold WNS 12.2 ps (ideal clocks)
   Timing: setup WNS -110.6 ps, TNS -16555.1 ps (slow), hold WNS 9.6 ps (fast)
   Route: 65 nets spanning a block left out of the repairs
   Route: 2252 hold buffers on 1015 endpoints of block and macro paths in one pass (margin 80.0 ps)
   Timing: setup WNS 19.2 ps, TNS 0.0 ps (slow), hold WNS 10.0 ps (fast)
   Final: setup WNS -47.2 ps, TNS -726.8 ps (slow), hold WNS 3.1 ps, TNS 0.0 ps (fast)

The placement and tree figures are the flow's reading of the 900 ps
reset bound through the scan bypass: ``core_rst_n`` runs across the die
to the east reset synchronizer's bypass and through the output stage's
reset logic into its data registers (-108.9 ps at the tree). The flow
leaves ``scan_mode`` free, and sign-off's functional mode holds it at
0, which cuts that path; after the tree the flow no longer times the
bound. The detailed route read 6,213, 794, 752, 27, 4, 4 and 0
violations in 7 passes.

Extracted, the top misses setup by 47.2 ps. The worst path runs from
``staged_valid`` (the response stage at the middle of the south edge)
across 330 um into the enable of the output stage's clock gate
``u_output/_5811_``: launched at 1,209.7 ps, it is checked against the
gate's clock at 899.1 ps, some 311 ps earlier, since the gate stands
ahead of its registers' tree. At global route the same path met by
+19.2 ps on the router's parasitics. No ECO round was run on the top.

8. Flat timing of run 49 with run 48
====================================

``scripts/flat_timing.py`` in one session a mode and corner (the
functional mode at both corners below):

.. code-block:: text

   func   slow          -47.2        -22.2
   func   fast          182.1        -22.5

The setup miss is the top's own (section 7). The hold misses run from
the partitions' departure registers (``u_iteration1/departure/next_word[93]``,
launched at 995.3 ps at the slow corner) into the spine registers
(captured at 1,201.6 ps, 41.0 ps of pessimism removed). Run 47 with
run 46 read -42.6 and -24.0 ps on the same paths with a 30 ps margin.
The check's miss stands on the pending list under ``flat_timing``.

In shift mode flat timing passes: setup +536.9 ps and hold +19.5 ps at
the slow corner, +711.6 ps and +5.7 ps at the fast one.

9. Top sign-off run on run 49
=============================

``signoff run signoff/fec_decoder.toml --record`` on run 49 took about
an hour at its default parallelism:

.. code-block:: text

   FAIL  slack        44 of 46 items passed
         fail setup/func/SS: -0.047236 ns, staged_valid$_SDFF_PN0_/QN to u_output/_5811_/ENA; 30 of 6778 endpoints miss, by 0.7268 ns in all
         fail pending/hold/*: nothing fails under the pending row fec_decoder:slack:hold/*: remove the row
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   ERROR ir           1 of 2 items passed
         error drop/VDD: power.sources: ['M9', 20.66, 337.16] lies on no wire of VDD
         note: static, with ideal supplies: VSS at the 4608 points of power.sources
   FAIL  routing      6 of 7 items passed
         fail pending/rules/Metal_Spacing/M5: nothing fails under the pending row fec_decoder:routing:rules/Metal_Spacing/M5: remove the row
   OPEN  levels       0 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL fec_decoder (not signed off): 25 passed; failed: routing, ir, slack; open: levels
   figures: die_area_um2=2.4764e+05 power_mw=844.28 setup_slack_ns=-0.047236 hold_slack_ns=0.003121

The two stale rows (run 47's hold and M5 marker) are removed and the
setup miss has its row. The partition outline is smaller than run 46's
(47,703 against 48,372 um2), so the top's die is too, and the committed
feed points of the drop analysis, written from run 36's grid, put a row
of VDD points above the new die's last M9 strap. ``make decoder-bumps``
wrote them again from run 49's grid (5,040 VDD and 4,608 VSS points).
``signoff run signoff/fec_decoder.toml --only ir`` on them passed, with
no M7 strap over the partitions:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1148 s
   drop/VDD: 0.82271 % (at most 1.5), 5.76 mV at clkbuf_4_9__f_clktrunknet_28 (365.904, 207.63)
   drop/VSS: 1.0496 % (at most 1.5), 7.35 mV at u_rx_fifo/u_regfile_high/u_macro (6.34, 186.096)

Run 36, with the straps, read 0.80% and 1.04%. A whole sign-off run on
the new feed points was not made.

10. Not finished at this record
===============================

The scan shift simulation of the top on its final netlist (about two
hours on one thread, started after run 49's final stage) was under way
when this record was written.
