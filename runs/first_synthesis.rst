.. ------------------------------------------------------------------
.. first_synthesis.rst  cell counts per unit at first synthesis
.. ------------------------------------------------------------------

=================================
First synthesis, cells per unit
=================================

1. Run
======

Both levels were synthesized with ORFS at the slow corner (SS libraries,
LVT and SLVT), with the stock adder map off, ``SYNTH_ARGS = -noabc`` and
every module kept, from the RTL of commit 17b59f8 with ROOT_ENGINES = 2.
The top was synthesized with ``fec_iteration`` as a black box. The counts
were made by ``flow/unit_cells.py`` from the hierarchical netlists and
include clock gates, but not scan, taps or repair buffers. A partition
module that was added to the tree after this run (the access start
tables and the recent-read table) was not in it.

2. Partition
============

The partition came to 90,176 cells against the estimate of 26,000, and
against the 52,000 that the locked limits allow. The table below gives
each unit of ``fec_iteration``.

==================== ======= ======= ====== ======= ==========
Unit                 Cells   Flops   Gates  SLVT    Area um2
==================== ======= ======= ====== ======= ==========
syndrome_bank        30,710  3,969   1      18,053  4,274.9
stream_registers     18,456  681     6      5,549   1,931.8
codeword_decoder     13,556  949     26     4,758   1,631.8
write_back           10,124  1,356   25     2,380   1,262.2
sram_ring            8,740   1,712   42     1,695   1,116.2
codeword_assembly    7,391   376     2      3,145   823.2
output_register      1,192   132     1      906     163.3
top module           7       1       0      1       0.7
total                90,176  9,176   103    36,487  11,204.1
==================== ======= ======= ====== ======= ==========

Two modules give more than half of the count. The 64 syndrome
accumulators take 25,984 cells (406 each, for 31 flops), and the six
copies of the access table (four in the stream registers, one in the
assembly and one in the write-back) take 24,244 cells, about 4,000 each.
The table below lists the largest modules with their copies added up.

===================== ====== ======= ======= ==========
Module                Copies Cells   Flops   Area um2
===================== ====== ======= ======= ==========
syndrome_accumulator  64     25,984  1,984   3,387.2
access_table          6      24,244  0       2,410.8
sram_ring             1      8,740   1,712   1,116.2
log_table             2      4,728   0       473.4
syndrome_bank         1      4,726   1,985   887.6
root_engine           2      3,612   528     519.8
flip_queue            1      3,595   864     534.1
codeword_assembly     1      3,387   376     421.6
key_equation_solver   1      2,830   292     377.7
===================== ====== ======= ======= ==========

3. Top
======

The top's own logic came to 11,894 cells against the estimate of 14,000.
The 14 saturating counters of the counter block are 3,650 of them.

==================== ======= ======= ====== ======= ==========
Unit                 Cells   Flops   Gates  SLVT    Area um2
==================== ======= ======= ====== ======= ==========
output_stage         3,460   1,223   16     977     553.7
iteration_counters   3,365   452     4      1,026   405.5
rx_fifo              2,077   448     0      453     277.4
config_handler       1,445   126     1      535     152.9
spine_stage (3)      804     396     0      87      134.5
row_ingress          728     309     1      158     127.6
reset_sync (2)       12      4       0      4       2.1
top module           3       0       0      0       0.2
total                11,894  2,958   22     3,240   1,654.0
==================== ======= ======= ====== ======= ==========

4. Outcome
==========

With SLVT offered to ABC, 40.5% of the partition's cells and 27.2% of
the top's were SLVT, above the 25% allowed. Synthesis now maps to LVT
alone, and SLVT is left to the timing repair of the placement stages.
The partition's count is for the RTL owners to bring down: the access
table copies and the accumulators are the first places to look. The
outline follows the synthesized area, so the floorplan grows with it
until then.
