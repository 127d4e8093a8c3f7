.. ------------------------------------------------------------------
.. scan_shift.rst  scan shift simulation of both levels
.. ------------------------------------------------------------------

=========================
Scan shift simulation
=========================

1. Method
=========

``make scan-shift`` shifts a pattern through every scan chain of the
partition and of the top, in the netlist that OpenROAD writes from the
level's database. ``scripts/scan_shift.tcl`` walks each chain in the
database from ``scan_in[i]`` through the SI and QN pins of its flops to
``scan_out[i]``, through any buffers and inverters on the chain nets,
and writes the chain's clock, flop count and polarity with the netlist.
At the top, a chain that enters a partition continues at that
partition's ``scan_out`` pin of the same index, and the partition's own
chain is added from the walk of the partition database. The walk fails
on a chain that breaks, forks, loops, mixes clocks or ends on a
synchronizer's first stage (``first_stage`` of ``bit_sync``,
``stages[0]`` of ``reset_sync``), and on a scan flop outside every
chain.

``tb/scan/scan_shift_tb.sv`` then runs the netlist in Icarus with the
kit's cell models and the SRAM models of ``tb/models``, with
``scan_en`` = 1, ``scan_mode`` = 1, both resets held at 1 through the
synchronizers' scan bypass and every functional input low. Both clocks
run at the 100 MHz shift rate, the receive clock a quarter period
behind. Each chain is fed its own random bits for as many cycles as
the longest chain has flops, plus 256. The check passes when every bit seen at
``scan_out`` after the chain is full equals the bit presented exactly
as many clock cycles earlier as the walk counted flops, inverted once
for each flop and inverter. It also reports the delay that the output
actually shows, so that a chain of the wrong length is named with its
real length. A missing database, a failed walk, an unexpected message
from Icarus or the models, or a simulation that does not finish also
fails the check.

The kit installs behavioural models of its RVT cells only, so each LVT
and SLVT cell is simulated by the RVT model of the same cell through a
generated wrapper. The wrappers of flops delay the output by 100 ps.
With zero-delay clock buffers and gates, a flop behind more of them
would otherwise take its predecessor's new value in the same edge. The
shift timing itself, hold on the chain nets included, is left to the
shift mode of sign-off.

2. Results
==========

Six databases were run. The table below lists them.

==== ============== ========== ==================================================================
Run  Level          Database   Contents
==== ============== ========== ==================================================================
A    fec_iteration  3_place    partition of commit 764bc5b, first placement
B    fec_iteration  4_cts      clock tree stage on the placement of run A
C    fec_iteration  3_place    the same RTL placed again, routability-driven, with the chains
                               ordered along each column
D    fec_decoder    3_place    top of commit f4632f2 before its last edit, placed with the views
                               of run A's partition and simulated with its netlist
E    fec_iteration  5_1_route  partition of run 8 after global routing and its repairs; detailed
                               routing and the final stage change no connection, so its chains
                               are those of the final netlist
F    fec_decoder    5_1_route  top of run 9 after global routing and its repairs, simulated with
                               the netlist of run E
==== ============== ========== ==================================================================

The last edit before commit f4632f2 renamed one net of the top
(``output_reset_n`` to ``output_stage_reset_n``), and the netlist of the
top placed after it differs from run D's in that name alone. The chains
are given below. The buffer count is the number of buffers and
inverters that the walk crossed on the chain nets of the level itself.

==== ====== ========== ================== ======== ======== ========
Run  Chain  Clock      Length (flops)     Buffers  Delay    Result
==== ====== ========== ================== ======== ======== ========
A    0      core_clk   2,183              333      2,183    pass
A    1      core_clk   2,183              676      2,183    pass
A    2      core_clk   2,183              652      2,183    pass
A    3      core_clk   2,183              434      2,183    pass
B    0      core_clk   2,183              1,817    2,183    pass
B    1      core_clk   2,183              1,655    2,183    pass
B    2      core_clk   2,183              1,481    2,183    pass
B    3      core_clk   2,183              1,464    2,183    pass
C    0      core_clk   2,183              5        2,183    pass
C    1      core_clk   2,183              5        2,183    pass
C    2      core_clk   2,183              1        2,183    pass
C    3      core_clk   2,183              0        2,183    pass
D    0      core_clk   8,732 (4 x 2,183)  3        8,732    pass
D    1      core_clk   8,732 (4 x 2,183)  0        8,732    pass
D    2      core_clk   8,732 (4 x 2,183)  3        8,732    pass
D    3      core_clk   8,732 (4 x 2,183)  6        8,732    pass
D    4      core_clk   2,555              19       2,555    pass
D    5      rx_clk     409                3        409      pass
E    0      core_clk   2,183              1,963    2,183    pass
E    1      core_clk   2,183              2,796    2,183    pass
E    2      core_clk   2,183              3,197    2,183    pass
E    3      core_clk   2,183              2,818    2,183    pass
F    0      core_clk   8,732 (4 x 2,183)  0        8,732    pass
F    1      core_clk   8,732 (4 x 2,183)  0        8,732    pass
F    2      core_clk   8,732 (4 x 2,183)  1        8,732    pass
F    3      core_clk   8,732 (4 x 2,183)  2        8,732    pass
F    4      core_clk   2,614              2,015    2,614    pass
F    5      rx_clk     409                116      409      pass
==== ====== ========== ================== ======== ======== ========

In every run all scan flops are on a chain, 8,732 in the partition and
2,964 of the top's own in run D (3,023 in run F). The top's chains 0 to 3 hold no flop of the top
and cross the four partitions in order from ``u_iteration0`` to
``u_iteration3``, each through the partition chain of the same index.
No chain ends on a synchronizer stage. In run D chain 4 ends on
``u_output/out_valid`` and chain 5 on ``u_rx_fifo/flag_store[18][0]``.
Every bit after the chain was full was right and known, 256 bits on the
longest chains and up to 8,579 on chain 5 of the top.

The chains of run B pass 6,417 buffers, 4,322 more than those of run A,
added at the clock tree stage. Run C orders each column from one end to
the other, and its chains pass 11 buffers in all, against 2,095 in run
A. Run B also shows that the check holds behind a built clock tree
(1,410 clock tree cells), which the flop delay of the wrappers covers.

The run times on one thread are given below. The machine ran clock
tree, equivalence and other jobs at the same time, at a load of 11 to
13 on 15 cores during run D.

==== ========= ============ ============ ==========
Run  Cycles    Compile s    Simulate s   Total s
==== ========= ============ ============ ==========
A    2,439     15           394          426
B    2,439     18           541          567
C    2,439     16           494          526
D    8,988     70           6,949        7,046
E    2,439     19           537          566
F    8,988     73           8,639        8,730
==== ========= ============ ============ ==========

While the flops are still unknown, the SRAM models report unknown
controls with ``ce_in`` set (2,802 messages in run A and 11,424 in run
D). These stop once the chains are full. They show that the macros stay
enabled in shift, with controls taken from the shifting flops, so every
shift cycle may read or write the SRAMs.

3. Planted faults
=================

``make scan-shift-fault`` writes two copies of the partition netlist
into ``build/scan/faults`` with a fault in the middle of chain 1, and
requires the check to fail on chain 1 alone. The table below gives the
result of each on the database of run C.

========= ============================================= ===================================
Fault     Change                                        Output
========= ============================================= ===================================
cut       SI of ``bank/hold[1][128]`` left open         ``measured none, 0 of 256 bits
                                                        right, 256 unknown: FAIL``
swap      SI of ``bank/hold[1][128]`` and of the next   ``measured 2182 inverted, 131 of
          flop, ``bank/gen_lane[46].accumulator/``      256 bits right: FAIL``
          ``sum[29]``, swapped
========= ============================================= ===================================

The swap leaves the first of the two flops in a loop of its own, so the
chain is one flop shorter and of the opposite polarity, which the
measured delay shows. Chains 0, 2 and 3 passed in both runs. The same
two faults on the database of run A gave the same outputs. The target
took 14.5 minutes.

4. Limits
=========

Verilator was tried first. With the kit's models it let a flop behind
a buffered clock take the new value of its predecessor in the same
edge, and with the delayed wrappers the partition alone took more than
15 minutes to compile, so the check uses Icarus, which also shows
unknown values. At two hours for the top, the check runs outside CI.

In run F the top's own chain 4 has 2,614 flops (the scan stage of run
9 replaced 3,023 flops, 409 of them on rx_clk) and ends on
``u_output/out_valid``; chain 5 ends on ``u_rx_fifo/flag_store[38][0]``.
Its chains pass 2,134 buffers, most of them hold buffers from the tree
and global-route stages. Run E is the partition after global routing. Its chains pass 10,774
buffers, most of them the hold buffers that the tree stage puts on scan
inputs in one pass (10,053 in run 7). ``make scan-shift
SCAN_STAGE=6_final`` runs the check on the final databases, which had
not been written at the time of runs E and F. The planted faults were
run on the partition only.
