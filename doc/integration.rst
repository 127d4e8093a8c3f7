.. ------------------------------------------------------------------
.. integration.rst  integration notes for the framer
.. ------------------------------------------------------------------

==================================
Spurrite-FEC integration notes
==================================

1. Design
=========

``fec_decoder`` is the receive decoder of one OTU4 port. It decodes the
continuously interleaved BCH code of the CI-BCH thesis, not the
staircase FEC of ITU-T G.709.2 (OTU4-SC), so the transmitter must encode
that code. It takes the stream of the lane deskew block on ``rx_clk``
and hands the corrected stream, without its FEC parity, to the OTN
deframer on ``core_clk``. It is delivered as one hard block, with four
``fec_iteration`` partitions inside. The operation is given in the
Spurrite-FEC receive decoder specification, and the ports, packets and
registers in the Spurrite-FEC interface. This document gives what the
framer around the block must provide, and what it can rely on. Each
measured figure names the run that made it. The runs are those of
``runs/README.rst``. The layout on record is partition run 55 and top
run 57. Run 55 is one ECO round (commit 8d10298) on the routed database
of partition run 50, which was built from synthesis on commit c891197.
Run 57 is one ECO round (commit bbf19f0) on the routed database of top
run 54, with run 55's views: ten BUFx2 cells on the top's input paths
of ``scan_in[0]`` and ``scan_in[3]`` take their SLVT twins, and every
wire of run 54 stands. Partition sign-off run 15 is the partition's
sign-off run on run 55.

The block is not signed off. Partition sign-off run 15 ended in
``SIGNOFF OPEN`` with 26 checks passed. The partition meets setup
(+6.2 ps), and two misses are left, each on a pending row: hold by
0.8 ps at the fast corner at two data inputs of one SRAM, and the slew
at one scan enable pin (0.335 ns against 0.32 ns at the fast corner).

The top's sign-off run on run 57 (recorded) ended in ``SIGNOFF FAIL``
with 27 checks passed, slack (setup +6.9 ps, hold +2.9 ps), electrical,
LVS, DRC, routing and the drop among them. It fails the macro check:
the top was laid out on run 50's partition LEF, and run 55's LEF has
other M6 obstructions, so the top must be built again on run 55's views.
The top's other figures below are those of the top's sign-off run on
run 54, on run 50's views, whose wiring
run 57 keeps. That run ended in ``SIGNOFF FAIL`` with 24 checks passed.
Its timing passes in both modes at every corner (setup +11.3 ps, hold
+2.9 ps), and crossings, clocks, the drop and the outline goal pass. It
finds no routing marker, no DRC error, no LVS short and no pin over the
slew limit. Its routing, DRC, LVS and electrical checks failed only on
stale pending rows, which have been removed. The check of the levels
stays open while the partition's own sign-off run is not a pass. Flat
timing of run 57 with run 55 meets setup in both modes at both corners
(+1.5 ps at the functional mode's slow corner, at ``scan_in[0]``) and
reads only the partition's hold miss (-0.8 ps) at the fast corner of
both. The release notes list each
open item with its figure.

2. Clocks
=========

The block has two clocks, asynchronous to each other. The table below
gives what each must be in functional mode.

========= ================ =============== ======================== ============================
Clock     Period           Uncertainty     Domain                   Rule
========= ================ =============== ======================== ============================
core_clk  0.909 ns         27.3 ps setup,  FIFO read side and       must be faster than
          (1.1 GHz)        8 ps hold       everything after it      ``rx_clk``
rx_clk    1.111 ns         33.3 ps setup,  input registers, FIFO    at most 900 MHz
          (900 MHz)        8 ps hold       write side
========= ================ =============== ======================== ============================

The receive FIFO never stalls and cannot overflow only because the core
clock is the faster (specification, section 4.2), so ``rx_clk`` must
never run above ``core_clk`` times 9/11. In scan shift both clocks run
at 100 MHz (``constraints/fec_decoder.shift.sdc``).

The port budgets of section 4 are referred to the clock at the block's
port registers, at the register nearest their mean arrival. The
framer's registers on these ports must be clocked in step with that
arrival, which the top's sign-off run on run 54 read as below.

========= ============ ============ ============
Clock     SS (ns)      TT (ns)      FF (ns)
========= ============ ============ ============
core_clk  1.090        0.813        0.659
rx_clk    0.262        0.195        0.157
========= ============ ============ ============

The port registers of each clock stand within 25.2 ps (``core_clk``) and
8.2 ps (``rx_clk``) of that mean at the slow corner, against the
sign-off limit of 5% of the period (same run).

3. Resets
=========

``core_rst_n`` and ``rx_rst_n`` are active low and asynchronous. What a
reset of one domain alone does is given in the specification, section
3.3. The points below are those that the framer's reset sequence must
respect.

* Both clocks must run while either reset is low and until the FIFO
  handshake has completed. Only the synchronizer stages reset
  asynchronously, and every other flop is reset by a clock edge.
* A pulse of one cycle is enough, since the synchronizers hold the
  reset for two more edges. The benches apply pulses of one and two
  cycles of each clock.
* The two resets may be released in either order. Every beat sampled
  at ``rx_*`` from the 20th rising edge of ``rx_clk`` after the later
  release is accepted. Beats before the handshake completes are
  discarded and not counted.
* Configuration beats are accepted from that cycle on. Row data is
  accepted from the next start of row.
* After a core reset the rows inside the block are lost. Every
  partition first delivers ten rows that are not valid, which the
  output stage drops, so the first row accepted after the reset is also
  the first to leave, 40 row periods later.

The sequence used by the top-level bench is listed below.

===== =======================================================================
Step  Action
===== =======================================================================
1     start ``core_clk`` and ``rx_clk``
2     hold ``core_rst_n`` and ``rx_rst_n`` low, with ``scan_en`` and
      ``scan_mode`` at 0
3     release both resets, in either order
4     send configuration beats or rows from the 20th rising edge of
      ``rx_clk`` after the later release, rows starting with ``rx_sor`` = 1
===== =======================================================================

``scan_en`` and ``scan_mode`` are not timed in functional mode and must
not change while the clocks run.

4. Port budgets
===============

The budgets come from ``constraints/fec_decoder.func.sdc``. Every input
is taken as driven by a ``BUFx4_ASAP7_75t_L`` and every output as loaded
with 5 fF. The table below gives the budget of each interface and the
worst slack that it met in the top's sign-off run on run 54, extracted,
in functional mode (setup at SS, hold at FF).

=================== ============== ============================= ============ ============
Interface           Clock          Budget (outside the block)    Setup slack  Hold slack
=================== ============== ============================= ============ ============
``rx_valid``,       ``rx_clk``     input delay 500 ps max, 0 min 358.2 ps     26.2 ps
``rx_sor``,
``rx_type``,
``rx_data``
``out_valid``,      ``core_clk``   output delay 365 ps max,      310.8 ps     39.2 ps
``out_sor``,                       0 min
``out_type``,
``out_data``
``alarm_``          ``core_clk``   output delay 455 ps max,      172.2 ps     112.9 ps
``uncorrectable``                  0 min
``core_rst_n``,     none           at most 900 ps to the         359.8 ps     not timed
``rx_rst_n``                       synchronizers, no hold
``scan_*``          clock of its   half the period each way      11.3 ps      26.6 ps
                    chain
=================== ============== ============================= ============ ============

Each figure is the worst over the sign-off run's own timing of every
endpoint (its ``sta.tsv`` tables of the functional mode) among the paths
that start at an input of the interface or end at one of its outputs.
The reset figure is the worst slack under the 900 ps bound from the
reset ports, whose hold is not timed. The framer keeps the full budget
above, and the slack is margin inside the block.

The hold buffers that run 55 placed behind the partition's
``scan_in[0]`` and ``scan_in[3]`` moved the arcs of those two ports in
the partition's views. At SS the setup arcs (rise and fall) of
``scan_in[3]`` went from -270.7 and -281.0 ps to -240.0 and -245.2 ps,
and those of ``scan_in[0]`` from -245.3 and -258.7 ps to -221.3 and
-222.3 ps. No other arc moved by more than 3 ps. Run 57 swapped ten
buffers on the top's paths to these two inputs from LVT to SLVT.

5. Configuration packets and read responses
===========================================

Configuration packets are single beats at ``rx_*`` with ``rx_type`` = 1
in receive cycles that carry no row data. Their format, the read
response format and the registers are in the Spurrite-FEC interface,
sections 3 and 4. The points below matter to the framer.

* A packet takes a receive cycle from the row stream. At one row beat
  in every receive cycle (115.2 Gb/s) no cycle is left for packets. At
  the OTU4 rate about 3% of receive cycles are free.
* Read responses leave at ``out_*`` with ``out_type`` = 1 in core cycles
  that carry no row data, in request order. Row data always goes first.
* Up to 16 responses wait in the output queue. A read that finds it full
  is discarded and counted in ``DROPPED_READS``, so the framer should
  match responses to requests by their tag.
* Writes get no response. A read returns the value after all earlier
  writes.

6. Outputs without a valid row, and the alarm
=============================================

The output stage delivers beats 0 to 238 of every valid row. Rows that
are not valid are dropped whole, so the deframer sees a gap of one row
instead (specification, section 4.4). The outputs in each case are given
below.

=================================== ========== ========= ========= ========== ==========
Case                                out_valid  out_type  out_sor   out_data   alarm
=================================== ========== ========= ========= ========== ==========
row beat of a valid row             1          0         1 on      row data   per row,
                                                         beat 0               see below
read response                       1          1         0         response   0
no valid row departs, no response   0          0         0         0          0
core reset (from its third edge)    0          0         0         0          0
=================================== ========== ========= ========= ========== ==========

``alarm_uncorrectable`` holds one value for all 239 beats of a row. It
is 1 when the row may still hold errors: the fourth iteration found an
uncorrectable codeword that holds bits of the row, or its own decode and
that of a later row holding its bits were disabled by the row-valid rule
(specification, section 4.5). The second case covers the first seven
valid rows after a row that was not valid, after a framing break and
after a core reset, so the framer must expect the alarm on those rows
even on a clean line.

7. Latency and rate
===================

A row leaves 40 row periods plus at most 35 core cycles after it enters
(specification, section 6), where the row period is set by the incoming
stream. A row leaves only as later rows arrive, so a stream that stops
holds its last 40 rows inside. The framer must keep sending rows to push
them out. The figures measured by the top-level bench's ``workload`` run
(60 rows at an input bit error ratio of 4e-3, one beat in every receive
cycle, RTL of commit c891197) in the top's sign-off run on run 54 are
listed below.

========================================== ============ ============
Figure                                     Limit        Measured
========================================== ============ ============
latency beyond 40 row periods              64 cycles    33 cycles
line rate at the maximum receive rate      111.8 Gb/s   115.21 Gb/s
lost beats                                 0            0
========================================== ============ ============

8. Floorplan and framer buses
=============================

8.1 Outline and pins
--------------------

The top on record (run 57, placed and routed as run 54) is 734.994 um by
341.820 um. The four partitions, each 156.168 um by 310.500 um (run 55's
LEF), stand in a row at y = 23.808 um, from x = 42.144 um in steps of
168.144 um, so the channels between them are 11.976 um wide. The stream
input pins are on the west edge and the stream output and alarm pins on
the east edge, all on M4 and spread over the height of the row of
partitions. The clock and reset pins are on the west edge, and the scan
pins on the south edge on M5. The block uses M1 to M7 for signals, M8
and M9 for its supply grid, and has its supply pins on M9.

8.2 Bands
---------

One third of the M6 tracks over each partition is kept free for framer
buses that cross the decoder from west to east. The bands are 8.0 um
tall, one in every 24.0 um, starting 1.08 um above each partition's
south edge (``flow/iteration/settings.tcl``). The top blocks the same
heights on M6 across the whole die for its own signals and supplies
(``flow/decoder/settings.tcl`` and ``flow/decoder/macros.tcl``). The
table below gives the bands of runs 54 and 57 in die coordinates. Each
runs from x = 0 to x = 734.994 um.

===== ==================== ===== ====================
Band  y (um)               Band  y (um)
===== ==================== ===== ====================
0     24.888 to 32.888     7     192.888 to 200.888
1     48.888 to 56.888     8     216.888 to 224.888
2     72.888 to 80.888     9     240.888 to 248.888
3     96.888 to 104.888    10    264.888 to 272.888
4     120.888 to 128.888   11    288.888 to 296.888
5     144.888 to 152.888   12    312.888 to 320.888
6     168.888 to 176.888
===== ==================== ===== ====================

The M6 tracks of the block are horizontal, 64 nm apart, from y = 16 nm,
so 125 whole tracks lie inside each band, 1,625 in all. That is 33.5% of
the 4,851 tracks over a partition's height. The free tracks counted are
listed below. A track counts as free where no shape on M6 comes within
its half width and spacing (48 nm from its centre).

========================================= ================ =====================
Count                                     Free tracks      Run
========================================= ================ =====================
over one partition, its LEF alone         1,638 of 4,851   run 50
                                          (33.8%)
across the full width, the top's routed   1,625 of 1,625   run 54, with run 50's
layout with the partitions' LEF                            LEF
========================================= ================ =====================

The first count is that of ``scripts/m6_free.py`` on the partition's
LEF, in 13 bands. The second is that of ``scripts/band_free.py`` on the
routed DEF of run 54, with the M6 wires and vias of every top-level net
and of the supply grid, and each partition's M6 shapes from run 50's
LEF. The abstract alone is counted on tracks from half a pitch above
its south edge, on which 126 fit in each band, which is why the LEF
count is higher. No track of the bands is lost across the full width.
Neither count was repeated on runs 55 and 56.

8.3 What a framer bus may use
-----------------------------

A framer bus may use the tracks inside the bands on M6, as straight
wires of the layer's minimum width (32 nm) across the whole block. It
must place no via inside the block's outline, because M5 below the bands
carries the partitions' supply straps and the block's signals, and M7
above carries the top's signals, its supply straps outside the
partitions and the supply stubs over them. Nothing else of the block is
kept free for the framer, and no north-south track is kept.

9. Supply grid and drop
=======================

9.1 Grid
--------

The top's grid is listed below (``flow/decoder/grid.tcl`` with the
settings of ``flow/decoder/settings.tcl``). Each partition has its own
M1 and M2 rails, vertical M5 straps that cross its bands, and M6 straps
between the bands, with its supply pins on M6, which the top's M7
stubs meet.

======= =========== ============ ====================================================
Layer   Width (um)  Pitch (um)   Extent
======= =========== ============ ====================================================
M1, M2  0.018       0.54         rails on the rows
M5      0.12        5.4          straps, end on the core ring, stop at the bands
M6      0.288       5.4          straps, end on the core ring, stop at the bands
M7      0.544       10.8         straps, cut at each partition's south and north
                                 edges, with stubs over the partitions (below)
M8      2.0         5.4          straps across the whole die
M9      2.0         5.0          straps across the whole die, supply pins
======= =========== ============ ====================================================

Over the two register files at the west edge, M5 straps of 0.216 um at
1.8 um and M7 straps of 0.544 um at 2.7 um are added.

Over the partitions the top's supply runs on M8 and M9, and M7 is left
to the top's signals that cross them (specification, section 7.2). In
every other M7 column a stub stays from each via onto a partition's M6
supply pin to the nearest via up to an M8 strap of the same net, and
the other vias of the strap over the partition are removed. The columns
in between keep no M7 supply metal over a partition. The grid stage of
run 52, whose grid runs 54 and 57 keep, cut 114 straps and kept 2,128
stubs:

.. code-block:: text

   Grid: M7 over the partitions: 114 straps cut, 2128 stubs, 4256 vias kept, 6555 removed

9.2 Bumps and drop
------------------

The drop figures assume one bump of each rail every 40 um in both
directions, each with a 16 um pad that joins every M9 strap of its net
under it. ``signoff/fec_decoder.bumps.toml`` holds the feed points,
which ``flow/decoder/bumps.tcl`` writes from the grid. Written from run
52's grid, which runs 54 and 57 keep, it holds 5,254 points on VDD and
4,608 on VSS, and the top's sign-off run on run 54 feeds the rails
there. The chip's bump plan must feed the block at least this densely,
or the drop below does not hold.

The limit of 2% per rail is shared out between the levels, since their
drops add: 0.5% to the partition and 1.5% to the top (specification,
section 7.3). The table below gives the static drop measured at
sign-off.

======= ======================= ======================= ============ ========================
Rail    Partition (0.5%)        Top (1.5%)              Sum (2%)     Runs
======= ======================= ======================= ============ ========================
VDD     0.36% (2.54 mV)         0.79% (5.55 mV)         1.15%        partition sign-off run
                                                                     13 on run 55, top's
                                                                     sign-off run on run 54
VSS     0.35% (2.48 mV)         1.04% (7.26 mV)         1.39%        the same
======= ======================= ======================= ============ ========================

The top's worst point is at the high register file,
``u_rx_fifo/u_regfile_high``, at (6.34, 187.8) um on VDD and at
(6.34, 187.4) um on VSS. The partition's worst points are both at macro
``ring/gen_macro[11]``, near (146.7, 288.6) um on VDD and (146.7, 288.2)
um on VSS. The sum is an upper bound, since the two levels' worst points
lie in different places.
Both rest on the SRAMs' abstract, typical-only views, so they are
estimates.

10. Macros and power
====================

The macros of the block are listed below. The stated power is the
figure that sign-off adds to what each macro's Liberty view gives.

====================== ====== ============= ============= ==========================
Macro                  Count  Size (um)     Stated power  Place
====================== ====== ============= ============= ==========================
``fakeram_256x64``     80     16.72 x 42.0  5 mW          20 in each partition
``fakeregfile_128x64`` 2      8.36 x 33.6   4 mW          receive FIFO, west edge
====================== ====== ============= ============= ==========================

``scripts/no_256x128.py`` found the withdrawn ``fakeram_256x128`` in no
stage database, netlist or DEF of run 50 or run 54 (36 files), and was
not run on runs 55 and 56. The power measured at sign-off is broken down
below. The top's figure is for the ``workload`` run's activity at the
typical corner, with each partition at its own run's figure, which is
for the partition bench's ``latency`` run.

======================================== ============ ==============================
Part                                     Power (mW)   Run
======================================== ============ ==============================
one partition                            204.5        partition sign-off run 13 on
                                                      run 55
  20 macros, stated                      100.0
  20 macros, Liberty                     63.2
  standard cells                         41.2
four partitions                          817.9        top's sign-off run on run
                                                      54
two register files, stated and Liberty   19.1         the same
top's own standard cells                 12.0         the same
whole block                              849.1        the same
======================================== ============ ==============================

The macro figures rest on abstract, typical-only views, so the power
and the drop that follows from it are estimates.
