.. ------------------------------------------------------------------
.. thirteenth_routing.rst  rotation back, partition run 50, top runs 51 and 52
.. ------------------------------------------------------------------

======================================================================
Interleave rotation laid out: partition run 50, top runs 51 and 52
======================================================================

The upper half's lane rotation is back in the interleave, with the
source-row order kept (commit c891197). Bit (row m, position p = 8q + j,
lane c) lies in codeword c of row m at degree 509 - p and in codeword
(c + q) mod 64 of row m + 1 + j at degree 1019 - (64j + q), or
1019 - (447 + q) for j = 7. The partition was laid out again from
synthesis, and the top on its views, with the response stage moved
east and the hold margin at the partitions' outputs raised by each
output's arrival gap.

1. Function
===========

The model tests, unit benches and the test gate of ``make ci`` without
its flow part were run on commit ead20f8, whose RTL is that of c891197:

.. code-block:: text

   43 passed in 7.18s                                  (tests/model, access table)
   14 passed, 0 failed                                 (memory unit benches)
   bench-faults: every assertion fails on its fault
   bench-engines: PASS with ROOT_ENGINES = 2 and 3
   PASS  bench        13 of 13 items passed, 27 s       (fec_iteration)
   PASS  coverage     3 of 3 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 306 s
   PASS  bench        11 of 11 items passed, 46 s       (fec_decoder)
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 672 s

========================= =============== ===============
Figure                    fec_iteration   fec_decoder
========================= =============== ===============
Lines covered             99.92%          99.79%
Branches covered          99.90%          99.78%
Mutants killed            90.0%           96.7%
Control mutants killed    80.0%           85.0%
Line rate (workload)      n/a             115.21 Gb/s
Lost beats                n/a             0
Latency beyond 40 rows    n/a             33 cycles
========================= =============== ===============

The reference model leaves 8 of 28,758 errors at 4e-3 after four
iterations (rows 40 to 259; 13,866, 5,540, 868 and 8 after each), where
the lane-kept interleave of commit 8fe36b9 left 5,225. The model's 4e-3
performance test and its 2e-3 clean-stream test are plain tests again
and pass, and the test that any two codewords share at most one bit is
back.

The partition bench's new run ``rotation`` puts four errors in lane 46
of row 12 at positions 8q (q = 2, 21, 37, 50), at one beat per cycle in
an otherwise clean stream. Codeword 46 of row 12 must report
uncorrectable with nothing flipped, and row 13's decode must correct
the four, one in each of codewords 48, 3, 19 and 32. On the RTL of
8fe36b9, with that commit's own clean rows, it fails; on c891197 it
passes:

.. code-block:: text

   8fe36b9:  MISS cycle 3830: report of slot 13: corrected 0 uncorrectable 1 enabled 1 late 1, expected 4 0 1 1
             run rotation: misses 5 (timing 0, data 4, flags 0, reports 1), late reports 17
             BENCH FAIL run rotation
   c891197:  run rotation: misses 0 (timing 0, data 0, flags 0, reports 0), late reports 17
             BENCH PASS

With c891197's RTL but 8fe36b9's ``flip_locator.sv`` (upper-half flips
in lane c instead of c - q) the run fails too, while the interleave run
passes. A mutant of iteration 3's cubic root table (entry 52) survived
the first top gate; the top's ``registers`` run now gives iteration 3
one three-error codeword for each of the table's 170 entries, and the
mutant is killed.

2. Partition run 50
===================

``make build/fec_iteration/6_final.gds build/views/fec_iteration.lef``
on commit c891197 rebuilt the partition from synthesis with the run-48
cache present (every stage's stamp changed with the RTL). The per-group
copies of the rotation amounts are kept in synthesis again.

======================== ==================== ====================
Figure                   Run 48               Run 50
======================== ==================== ====================
Cells at synthesis       62,532               65,451
Placement (ideal clocks) +30.7 / +10.9 ps     -2.2 / +11.0 ps
After the tree           +30.1 / +7.0 ps      -41.7 / +8.7 ps
Mean insertion           390.9 ps             415.3 ps
Global route             +38.4 / +3.1 ps      +16.2 / +5.6 ps
Overflow                 0                    0
Detailed-route markers   0 (8 passes)         0 (8 passes)
Final, extracted         -15.8 / -0.4 ps      -22.6 / -11.2 ps
Final TNS (setup)        -18.1 ps             -621.6 ps
Design area              24,578 um2           24,864 um2
======================== ==================== ====================

After the tree the setup repair stopped at -41.7 ps (RSZ-0062, 1,949
endpoints); global route's repair took it to +16.2 ps. The worst setup path is again clock skew on the assembly's path into
the syndrome bank: ``ring/read_data[19][5]`` launches at 424.5 ps and
``bank/gen_lane[36].accumulator/sum[12]`` captures at 342.8 ps, through
the rotation's mux levels (AOI22, AND3, AOI221, OR4) and a 31-load
buffer in the lane, for -22.6 ps. At global route the worst path was
the write-back into a ring clock gate's enable (+16.2 ps). No ECO round
was run: with every net routed again it takes about the detailed
route's time (1 h 50 min at ten threads), and the top had to follow
on these views in the same session.

3. Partition sign-off run 12, on run 50
=======================================

``signoff run signoff/fec_iteration.toml --record`` ended in
``SIGNOFF FAIL`` with 25 checks passed, DRC, LVS, equivalence, gate
simulation, the drop and the outline goal among them:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst load_slew3199/A 0.3407 ns (at most 0.32), ring/read_data[19][33]$_DFFE_PP_/SE 0.3405 ns (at most 0.32)
         fail slew/func/FF: 25 pins over; worst load_slew3199/A 0.3602 ns (at most 0.32), ring/read_data[19][33]$_DFFE_PP_/SE 0.36 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.022635 ns (at least 0), ring/read_data[19][5]$_DFFE_PP_/QN to bank/gen_lane[36].accumulator/sum[12]$_DFF_P_/D; 86 of 19534 endpoints miss, by 0.6216 ns in all
         fail hold/func/SS: -0.003287 ns (at least 0), scan_in[3] to bank/gen_lane[47].accumulator/sum[3]$_DFF_P_/SI; 1 of 19534 endpoints miss
         fail hold/func/FF: -0.005351 ns (at least 0), scan_in[3] to bank/gen_lane[47].accumulator/sum[3]$_DFF_P_/SI; 2 of 19534 endpoints miss
   FAIL  clocks       10 of 12 items passed
         fail pending/slew/func/TT: nothing fails under the pending row fec_iteration:clocks:slew/func/TT: remove the row
   PASS  goals        1 of 1 items passed
   figures: synth_cells=65451 die_area_um2=48490 core_area_um2=47487 cell_area_um2=10606 wire_length_um=8.0799e+05 power_mw=204.48 setup_slack_ns=-0.022635 hold_slack_ns=-0.005351

The clock-slew miss of run 48 is gone, and its two pending rows are
removed. The slew misses lie on the scan enable's buffer chain
(``load_slew3199`` to ``load_slew3232``, BUFx24 and BUFx16f cells each
driving 11 to 37 pins) and at the SE pins at its ends, in both modes;
the repair at global route left them under its 20% margin on the
router's estimates. The hold misses are one shift path from the scan
input port ``scan_in[3]`` (-3.3 ps slow, -3.9 ps typical, -5.4 ps fast).
Each failing item has its pending row with the figure. The outline is
48,490 um2 against 49,000 (the partition's die grew with the rotation's
registers from run 48's 47,703 um2).

4. Scan shift on the final partition
====================================

``make scan-shift-iteration scan-shift-fault`` on run 50's ``6_final.odb``:

.. code-block:: text

   scan_shift: 4 chains, 8954 of 8954 scan flops
   Shift: chain 0 on core_clk, length 2238, measured 2238, 257 of 257 bits right, 0 unknown: pass
   Shift: chain 1 on core_clk, length 2239, measured 2239, 256 of 256 bits right, 0 unknown: pass
   Shift: chain 2 on core_clk, length 2238, measured 2238, 257 of 257 bits right, 0 unknown: pass
   Shift: chain 3 on core_clk, length 2239, measured 2239, 256 of 256 bits right, 0 unknown: pass
   scan_shift: fec_iteration shifts through 4 chains, 343 s

The planted faults each fail as required: the cut link on chain 1
(``measured none, 0 of 256 bits right, 256 unknown``), the swapped pair
on chain 1 (``scan_out 1, expected 0`` at cycle 2239), and the scan
enable and reset pulses on the bench's assertion
(``scan_shift_tb.sv:97: ... changed during shift``).

5. Top run 51, a trial on run 48's views
========================================

Run 49's setup miss ran from ``staged_valid``, the response stage at the
middle of the south edge (x = 335 um), 372 um east into the enables of
the output queue's sixteen clock gates, which take their clock about
300 ps ahead of their 57 registers each (-47.2 ps), and into the drop
counter (-18.9 ps). The first half of the crossing, from the
configuration handler, kept +363 ps (top sign-off on run 49). The stage
now stands 120 um east of the middle (``middle_offset``, commit
3c653fa). Built on run 48's views while run 50 routed, the top read, on
the router's parasitics, +100.4 ps at the worst gate enable and
+259.5 ps into the stage, and extracted:

.. code-block:: text

   Route: after padding on routed clocks, setup WNS 28.4 ps, TNS 0.0 ps (slow), hold WNS -89.9 ps (fast)
   Timing: setup WNS 26.9 ps, TNS 0.0 ps (slow), hold WNS 9.7 ps (fast)
   Route: 0 violations after 10 passes
   Final: setup WNS 37.7 ps, TNS 0.0 ps (slow), hold WNS 3.0 ps, TNS 0.0 ps (fast)

It left one slew miss, 340.8 ps extracted against 320 ps at the input
of ``staged_value[15]``'s inverter in the output stage (a 195 um wire
from a BUFx3 round partition 3's south-east corner), which global route
had estimated at 180.5 ps. The top's slew repair margin went from 40 to
50% (commit bbc368f).

6. The views' hold gap at the partition outputs
===============================================

Flat timing of run 49 with run 48 read the partitions' outputs into the
spine 22.5 ps short at the fast corner (``u_iteration1/departure/next_word[62]``
into ``u_spine1/out_data[62]``), where the views had met the top's 80 ps
margin. The partition's timing model gives each output one arc, the
latest path from the clock, and the top times hold on it too. On run
48 at FF, ``out_data[62]`` arrives at 384.7 ps by its latest path and
at 254.5 ps by its earliest; over the 154 outputs the gap is 33 to
163 ps (median 117 ps), and 180 ps at SS. ``flow/views.tcl`` now writes
each output's gap in each corner's session (``fec_iteration_FF.gap``),
and the top's one-pass hold repair at global route gives an endpoint
whose worst hold path starts at a partition output a margin of
``block_output_hold_margin`` (30 ps) plus that output's gap, at least
the 80 ps of ``block_hold_margin`` (commit c702ada). Run 52's first
global route stopped where such a path ended at the top's output port
``scan_out[3]``, which the pass cannot buffer (STA-0363); those keep the
block margin (commit cb8b002).

7. Top run 52, on run 50's views
================================

``make build/fec_decoder/6_final.gds`` with the partition's stages
taken as built (``-o``), on run 50's views and gap file:

.. code-block:: text

   Timing: setup WNS -6.2 ps, TNS -60.5 ps, hold WNS 12.0 ps (ideal clocks)                (3_place)
   Clock: insertion mean 1036.6 ps, min 285.8, max 1208.4 ps
   Timing: setup WNS -0.8 ps, TNS -2.3 ps (slow), hold WNS 9.7 ps (fast)                  (4_cts)
   Route: 1921 hold buffers on 742 endpoints of block and macro paths in one pass (margin 80.0 ps)
   Route: 232 hold buffers on 53 endpoints of partition-output paths in one pass (margin 90.0 ps)
   ...
   Route: 515 hold buffers on 96 endpoints of partition-output paths in one pass (margin 195.0 ps)
   Timing: setup WNS 15.2 ps, TNS 0.0 ps (slow), hold WNS 9.4 ps (fast)                   (5_1_route)
   Route: 13 violations after 10 passes
   Final: setup WNS 47.9 ps, TNS 0.0 ps (slow), hold WNS 3.1 ps, TNS 0.0 ps (fast)

The partition-output margins took 2,938 hold buffers on 565 endpoints
(90 to 195 ps), on top of the 1,921 of the block margin. Global route
had no overflow. The output queue's clock gate enables now read
+61.4 ps extracted, and the worst setup path is a scan input into the
receive FIFO's synchronizer (+47.9 ps). Design area 197,821 um2.

Three findings of run 52 are open:

* The detailed router left 13 markers after its 10 passes: 12 in the
  output stage at (709.9 to 711.5, 124.2 to 126.6) um on M3, M4 and V4
  (metal spacing, shorts, end-of-line and cut spacing), beside the
  output queue's clock gates, and one on M5 at (137.6, 0.6) um at the
  south edge. No marker ECO was run.
* 81 pins over the 0.32 ns slew limit in the final report: the D pins of
  ``u_output/queue[*][18]`` to ``queue[*][22]`` (16 each, up to 0.440 ns)
  and one buffer input. These five nets run from the response stage
  round partition 3 to the output queue, among the nets that span a
  partition and skip the first slew repair; the later repair did not
  take them below the limit on the router's estimates.
* The views' arcs and the gap file come from run 50; the top was not
  built on any other views.

8. Top sign-off on run 52
=========================

``signoff run signoff/fec_decoder.toml`` on run 52, with the feed points
written again from run 52's grid (``make decoder-bumps``: 5,254 VDD and
4,608 VSS points, the die having grown with the partition):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VDD to net1422 to u_output/_0558_ to u_output/net1474
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 81 pins over; worst u_output/queue[5][21]$_DFFE_PP_/D 0.4257 ns (at most 0.32)
         fail slew/func/FF: 81 pins over; worst u_output/queue[5][21]$_DFFE_PP_/D 0.4397 ns (at most 0.32)
   FAIL  slack        45 of 46 items passed
         fail pending/setup/func/SS: nothing fails under the pending row fec_decoder:slack:setup/func/SS: remove the row
   FAIL  drc          3 of 6 items passed
         fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (710.00, 124.46) in fec_decoder, (710.10, 124.46) in fec_decoder
         fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (710.05, 124.44) in fec_decoder, (710.05, 124.46) in fec_decoder
         fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (711.44, 124.67) in fec_decoder
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      4 of 13 items passed
         fail shorts: 3 shorts: VDD to net1422 on M3 at 710.009 124.470 um, VDD to u_output/net1474 on M3 at 710.009 125.010 um, VDD to u_output/_0558_ on M4 at 710.052 124.473 um
   OPEN  levels       0 of 1 items passed
   PASS  goals        4 of 4 items passed
   FAIL  record       38 of 43 items passed
   SIGNOFF FAIL fec_decoder (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical, record; open: levels
   figures: synth_cells=12390 die_area_um2=2.5124e+05 cell_area_um2=2880.9 power_mw=848.48 setup_slack_ns=0.0328 hold_slack_ns=0.003118

Timing meets in both modes at every corner (setup +32.8 ps, hold
+3.1 ps), and run 49's setup row is removed. The drop is 0.79% on VDD
and 1.04% on VSS. The markers, the DRC errors and the LVS short are the
detailed route's 13 markers: 12 in the output stage at x = 710 um beside
its clock gates, against VDD, and one at ``scan_in[0]`` on the south
edge. The 81 slew pins are the D pins of the response queue's bits 18
to 22. Each failing item has its pending row. The record check fails
because run 52's figures differ from run 49's recorded ones (setup
slack, the top's cell area, and the flip writes of the workload, which
the rotated interleave changes); no ``--record`` run was made.

9. Flat timing of run 52 with run 50
====================================

``scripts/flat_timing.py`` in one session a corner, functional mode:

.. code-block:: text

   func   fast          187.5         -1.0
   func   slow          -22.6         -3.2

The setup miss is partition 1's own (section 3). The hold misses are
the partition's too: ``scan_in[0]`` into partition 0's scan input at
``bank/hold[31][24]`` (slow) and ``ring/gen_macro[3].flip_select`` into
``ring/gen_macro[3].address[2]`` inside partition 0 (fast). The
partitions' outputs into the spine, which read -22.5 ps on runs 49 and
48, no longer appear among the misses. The shift mode was not run on
these runs. The check's misses stand on the pending row ``flat_timing``.

10. Scan shift on the final top
===============================

``make scan-shift-decoder`` on run 52's ``6_final.odb`` with run 50's
partition netlist (compiled in 141 s, 9,212 cycles on each clock):

.. code-block:: text

   Shift: chain 0 on core_clk, length 8952, measured 8952, 260 of 260 bits right, 0 unknown: pass
   Shift: chain 1 on core_clk, length 8956, measured 8956, 256 of 256 bits right, 0 unknown: pass
   Shift: chain 2 on core_clk, length 8952, measured 8952, 260 of 260 bits right, 0 unknown: pass
   Shift: chain 3 on core_clk, length 8956, measured 8956, 256 of 256 bits right, 0 unknown: pass
   Shift: chain 4 on core_clk, length 2612, measured 2612, 6600 of 6600 bits right, 0 unknown: pass
   Shift: chain 5 on rx_clk, length 409, measured 409, 8803 of 8803 bits right, 0 unknown: pass
   scan_shift: fec_decoder shifts through 6 chains, 5495 s
