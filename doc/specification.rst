.. ------------------------------------------------------------------
.. specification.rst  Spurrite-FEC decoder datasheet
.. ------------------------------------------------------------------

=====================================
Spurrite-FEC receive decoder
=====================================

1. Design
=========

Spurrite-FEC is the receive decoder of the continuously interleaved BCH
(CI-BCH) code for one OTU4 port. It sits between the lane deskew block and
the OTN deframer. The code is that of the CI-BCH thesis (section 2), not
the staircase FEC of ITU-T G.709.2 (OTU4-SC), so the block cannot decode
the stream of a G.709.2 transmitter. The block is built in ASAP7 for a
1.1 GHz core clock. It is a top level, ``fec_decoder``, that holds four
identical hardened iteration partitions, ``fec_iteration``, in a chain.
Each partition runs one decoding iteration over every row. The top holds
the receive dual-clock FIFO, the row ingress, the registered spine between
partitions, the configuration handler, the per-iteration counters and the
output stage.

A row of 32,640 bits arrives as 255 beats of 128 bits. Each row carries 64
codewords of the three-error-correcting BCH(1020,988) code. Each codeword
takes 510 bits of one lane of its own row and 510 bits of the eight rows
before it, at most one from each lane of each of those rows. A bit is
therefore checked by two codewords, and two codewords share at most one
bit (section 2.3). In the reference model, with independent errors at an
input bit error ratio of 4e-3, four iterations leave 8 of the 28,758
errors of rows 40 to 259.

The table below gives the main figures.

============================== ==========================================
Item                           Value
============================== ==========================================
Core clock                     1.1 GHz (``core_clk``, 0.909 ns)
Receive clock                  900 MHz (``rx_clk``, 1.111 ns), asynchronous
Row                            255 beats of 128 bits, 16 of them FEC parity
Codewords per row              64, BCH(1020,988) over GF(2^10)
Iterations                     4 (one per partition)
Root engines (ROOT_ENGINES)    1, set at the first synthesis
Rated rate                     1 row per 311 core cycles (115.2 Gb/s)
Iteration latency              10 row periods plus d = 5 core cycles
Port-to-port latency           40 row periods plus at most 35 core cycles
SRAM macros                    82: 80 ``fakeram_256x64``, 2 ``fakeregfile_128x64``
============================== ==========================================

2. Code and interleave
======================

2.1 Field and generator
-----------------------

The code is the one of the CI-BCH thesis ("Continuously-Interleaved
BCH-based FEC Architecture Design for Optical Communications", section
2.3.2). The field is GF(2^10) with the primitive polynomial
p(x) = x^10 + x^3 + 1, and alpha is a root of p(x). The generator is the
degree-32 polynomial of the thesis's equation (13):

    g(x) = x^32 + x^28 + x^25 + x^19 + x^18 + x^16 + x^14 + x^12 + x^10
    + x^8 + x^6 + x^4 + x^3 + x^2 + x + 1

g(x) has alpha, alpha^3, alpha^5 and 1 among its roots, so every codeword
c(x) satisfies c(alpha) = c(alpha^3) = c(alpha^5) = 0 and has even weight.
Note that the factors printed in the thesis's equation (12) do not
multiply to equation (13) as printed. The project uses equation (13), whose
roots were checked by the reference model. The minimal polynomial of
alpha^5 is x^10 + x^8 + x^3 + x^2 + 1.

A codeword has 1020 bits at degrees 0 to 1019. Degrees 0 to 31 are parity,
computed systematically as the remainder of the information part divided by
g(x) (thesis, section 2.3.1, equations (8) to (10)).

2.2 Row format
--------------

Bit i of a row (0 to 32,639) belongs to lane c = i mod 64 at position
p = i div 64 (0 to 509). Beat k (0 to 254) carries position p = 2k in bits
[63:0] and position p = 2k + 1 in bits [127:64]. Bit c of each half is lane
c. Beats 239 to 254 (positions 478 to 509) hold the FEC parity.

2.3 Codeword membership
-----------------------

The interleave is that of the CI-BCH thesis (section 2.2). Each codeword
takes the 510 bits of one lane of the current row as its lower half, and
510 bits of the eight rows before it as its upper half, 64 bits from each
of the six newest of those rows and 63 bits from each of the oldest two.
The section's text states that the bits taken from each earlier row are
given to the codewords one bit at a time, not as groups of 63 or 64 bits,
to spread burst errors. The exact rule is the section's equation (5),
which is not legible in the reference copy. The mapping below is the
reading of equation (5) that agrees with that text and with the
section's Figure 4 example. In the example, bit 31 of frame 7 (lane 31,
position 0) becomes bit position 512 of codeword 31 of the next frame,
the first bit of its upper half, and bit 95 (lane 31, position 1) becomes
bit position 576 of codeword 31 of the frame after that, 64 places later.
The upper half is therefore ordered by source row. In the mapping below
both bits have q = 0, so they stay in lane 31.

With j = p mod 8 and q = p div 8, bit (row m, position p, lane c) belongs
to:

* codeword c of row m, at degree 509 - p (the lower half), and
* codeword (c + q) mod 64 of row m + 1 + j, at degree 1019 - (64 j + q)
  for j = 0 to 6 and 1019 - (447 + q) for j = 7 (the upper half).

Conversely, the upper half of codeword c of row n takes, from row
n - 1 - j, position p = 8q + j of lane (c - q) mod 64. The 64 bits of row
n - 1 (j = 0) lie at degrees 1019 down to 956, q = 0 first, the 64 bits
of row n - 2 at degrees 955 down to 892, and so on to the 63 bits of row
n - 7 at degrees 635 down to 573 and the 63 bits of row n - 8 at degrees
572 down to 510. The parity of codeword c of row n lies at degrees 0 to
31, which are positions 478 to 509 of lane c of row n, in the parity
beats.

Any two codewords share at most one bit. Each bit lies in the upper half
of one codeword only, so two codewords share a bit only where it is in
the lower half of one of them. Codeword c' of row n - 1 - j and codeword
c of row n share just the bit at position 8q + j of lane c', with
q = (c - c') mod 64, and none where that position is above 509.
Codewords of the same row share no bit.

A 64-bit half-beat word holds one position for all 64 lanes. Lane c of
the word goes to codeword c of its own row. For the upper half, the word
of position 8q + j is rotated by q lanes, so that lane c goes to codeword
(c + q) mod 64 of row m + 1 + j, and the decoder still reads and writes
whole words.

2.4 Decoding a codeword
-----------------------

For each codeword the syndrome bank forms S1 = r(alpha), S3 = r(alpha^3),
S5 = r(alpha^5) and the parity P, the sum of all 1020 bits, by direct
evaluation: each received bit at degree D adds alpha^D, alpha^3D and
alpha^5D. The key-equation solver forms S2 = S1^2 and S4 = S2^2 and runs
the simplified inversionless Berlekamp-Massey algorithm (SiBM) of the
thesis (section 2.4.2.1) in three iterations:

* start: delta_i = S(i+1) for i = 0 to 4, delta_9 = 1, all other delta_i
  and theta_i zero except theta_i = delta_i, kappa = 0, gamma = 1;
* each iteration r = 0 to 2, for i = 0 to 9:
  delta_i' = gamma * delta_(i+2) + delta_0 * theta_(i+1), with delta and
  theta zero beyond index 9;
* then, if delta_0 is not zero and kappa >= 0: theta_i' = delta_(i+1),
  gamma' = delta_0, kappa' = -kappa; otherwise theta and gamma hold and
  kappa' = kappa + 2;
* result: lambda_i = delta_(3+i) for i = 0 to 3, so that
  lambda(x) = lambda_0 + lambda_1 x + lambda_2 x^2 + lambda_3 x^3 has
  the roots alpha^-D of the error degrees D;
* check: delta_7, the coefficient of x^4, is zero for every pattern of
  three or fewer errors. When it is not zero the locator has a degree
  above 3, which lambda_0 to lambda_3 alone do not show.

The degree L of lambda is its highest non-zero coefficient, and 0 when
lambda is zero. A codeword is decided by the first row of the table below
whose condition holds.

============================================= ================================================
Condition                                     Outcome
============================================= ================================================
S1 = S3 = S5 = 0 and P = 0                    no error, nothing flipped
S1 = S3 = S5 = 0 and P = 1                    uncorrectable
locator of degree above 3 (delta_7 not zero)  uncorrectable
some syndrome non-zero and L = 0              uncorrectable
L mod 2 not equal to P                        uncorrectable
L distinct roots alpha^-D with D in 0 to 1019 correctable: the L bits at degrees D are flipped
fewer such roots                              uncorrectable
============================================= ================================================

An uncorrectable codeword flips nothing and is counted. The root engines
find the roots in closed form (section 5.5); the outcome is defined by the
table above and does not depend on the method.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The design has two clocks. They are asynchronous to each other.

========== ======== ================= ============ ==================================
Clock      Port     Functional period Shift period Domain
========== ======== ================= ============ ==================================
core_clk   core_clk 0.909 ns          10 ns        everything but the FIFO write side
rx_clk     rx_clk   1.111 ns          10 ns        input registers, FIFO write side
========== ======== ================= ============ ==================================

3.2 Modes
---------

Mode ``func`` runs both clocks at speed with ``scan_en`` and ``scan_mode``
at 0. Mode ``shift`` shifts the scan chains at 100 MHz with both at 1. In
``scan_mode`` the reset synchronizers are bypassed, so the reset ports
drive the synchronous resets directly, and every clock gate is open while
``scan_en`` is 1. Chains never mix clocks. The top has six chains
(``scan_in[5:0]``): chains 0 to 3 run through chain 0 to 3 of the four
partitions in order, chain 4 holds the top's core-clock flops and chain 5
its receive-clock flops. A partition has four chains (``scan_in[3:0]``).

3.3 Resets
----------

``core_rst_n`` and ``rx_rst_n`` are active low. Each asserts
asynchronously and is released through a two-stage synchronizer in its own
domain. Every other flop has a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. Inside the top, each domain's reset is also
passed to the other domain through a synchronizer. A partition receives a
synchronous ``core_rst_n`` from the top and registers it once before use,
so a partition reset acts one cycle after ``core_rst_n`` is sampled low
and ends one cycle after it is sampled high. A beat may be sent from the
first cycle in which ``core_rst_n`` is high.

A core reset alone:

* clears every row-valid flag of every partition, so no decode runs until
  nine valid rows have arrived again;
* returns the configuration registers to their reset values and clears all
  counters;
* holds the FIFO read side in reset, which starts the FIFO reset handshake
  (section 4.2), so the FIFO is emptied;
* drives every output to zero (``out_valid`` and ``alarm_uncorrectable``
  at 0) until the first valid row departs or a read is answered.

A receive reset alone:

* discards every beat at ``rx_*`` while it lasts and until the FIFO reset
  handshake completes;
* empties the FIFO through the handshake;
* cuts the row in progress in the ingress, if any. The ingress completes
  that row with filler beats marked not valid (section 4.3) and marks the
  next accepted row with a break, whether or not a row was in progress;
* leaves the partitions, the registers and the counters running. Rows
  already inside the partitions are decoded and delivered.

No port accepts a beat while the logic behind it is in reset. Beats at
``rx_*`` are accepted from the first receive cycle after the handshake has
completed, and earlier beats are discarded and not counted. The handshake
has completed by the 20th rising edge of ``rx_clk`` after the later of the
two reset releases, so every beat sampled from that edge on is accepted.

4. Top-level operation
======================

4.1 Data path
-------------

Beats at ``rx_*`` are registered at the west edge on ``rx_clk`` and written
into the receive FIFO. The ingress reads the FIFO on ``core_clk``, sends
configuration beats (``rx_type`` = 1) to the configuration handler and row
data (``rx_type`` = 0) to the first partition as whole rows of 255 beats.
Each partition passes rows to the next through one spine register stage.
The output stage after the fourth partition removes the 16 parity beats of
each row, drops rows that are not valid, inserts read responses in free
cycles and drives ``alarm_uncorrectable``.

4.2 Receive FIFO
----------------

The FIFO has 128 entries. Row data halves are held in the two
``fakeregfile_128x64`` macros (bits [63:0] and [127:64]), and the start of
row and type bits in flops. The pointers are 8-bit Gray counts that cross
through two-stage synchronizers. The ingress reads the FIFO in every core
cycle in which it is not empty. Because the core clock is faster than the
receive clock and the ingress never stalls, the FIFO cannot overflow.

The reset handshake keeps the two sides from seeing each other's pointers
while either is cleared. It runs whenever either reset asserts:

1. Both sides stop. The write side discards beats and holds its pointer.
   The read side reports empty.
2. The read side, once blocked, raises an acknowledge that crosses to the
   write side.
3. The write side clears its pointer and, two receive cycles later, raises
   a cleared flag that crosses to the read side.
4. The read side clears its own pointer and raises a second acknowledge.
5. The write side accepts beats again once it has seen the second
   acknowledge and its own reset is released. The read side reads again
   once its reset is released and the write side's cleared flag has been
   seen.

The write pointer therefore never changes while the read side can use it,
so no stale entry is read after either reset. Each flag returns to zero in
the same order when the handshake is restarted.

4.3 Ingress and framing
-----------------------

The ingress always delivers whole rows of 255 beats and never stalls the
FIFO. A beat with ``rx_sor`` = 1 starts a row. Configuration beats may
appear between the beats of a row and do not count as row beats.

================================= ================================================
Event                             Action
================================= ================================================
Start of row while idle           The row is delivered as valid, starting with
                                  this beat.
255th beat of a row               The row is complete and stays valid.
Row beat without start of row     Discarded up to the next start of row. One
while idle, after a complete row  framing error is counted. The next row
                                  delivered carries a break.
Start of row inside a row         The row in progress is cut. It is completed
(early start of row)              with filler beats marked not valid. One
                                  framing error is counted. The new row is
                                  discarded whole and counts no further
                                  error.
Receive reset                     The row in progress, if any, is cut and
                                  counted as above. The next row delivered
                                  carries a break.
Any row data during filling       Discarded. A start of row during filling is
                                  discarded with its whole row and is not
                                  counted again. Acceptance resumes at the
                                  first start of row after the filling ends.
================================= ================================================

Beats discarded while waiting for the first start of row after a reset are
not counted. Filler beats have zero data and go out at the rated rate: one
beat per core cycle with two or three root engines, and 9 beats in every 11
core cycles with one. While filling, the ingress still reads and discards
the FIFO, so configuration beats are still served.

An early start of row that cuts a row at beat k (after its beats 0 to
k - 1) is seen by the ingress at most 9 core cycles after it is sampled at
``rx_*``. The filling then delivers 255 - k filler beats and ends 255 - k
core cycles after the cut is seen with two or three root engines, and
(255 - k) x 11/9 core cycles after it, to within 2 cycles, with one. A
start of row sampled near the end of the filling may start a row or be
discarded with it.

The valid bit and the break bit travel with every beat of a row
(``in_row_valid``, ``in_row_break`` at a partition). A row is valid only if
all of its 255 beats are marked valid. A row carries a break when the
delivered row before it is not the row that preceded it on the line, which
happens after discarded row data, after a receive reset and after a core
reset.

4.4 Output stage
----------------

The output stage delivers beats 0 to 238 of every valid row that leaves
the fourth partition, with ``out_type`` = 0 and ``out_sor`` = 1 on beat 0.
Rows that are not valid are dropped whole. Parity beats are never
delivered. Read responses (``out_type`` = 1) go out in cycles that carry no
row data. The queue of pending responses holds 16 entries. A read request
that finds it full is discarded and counted (register ``DROPPED_READS``).
The count is kept beside the queue, so a read of ``DROPPED_READS``
includes every request discarded before it.
When a request reaches the queue and how long a response keeps its entry
are given in the Spurrite-FEC interface, section 5.
In every cycle with ``out_valid`` = 0, ``out_sor``, ``out_type``,
``out_data`` and ``alarm_uncorrectable`` are zero.

4.5 Uncorrectable alarm
-----------------------

``alarm_uncorrectable`` is driven with every delivered row beat and is
zero with read responses. It is 1 for all beats of row n when either

* the fourth iteration found an uncorrectable codeword in any of rows n to
  n + 8, which are the codewords that hold bits of row n, or
* row n was not fully checked: the decode of row n was disabled by the
  row-valid rule (section 5.6) and so was the decode of at least one of
  rows n + 1 to n + 8.

The second rule marks the first seven valid rows after a row that is not
valid, after a break and after a core reset. Their bits were checked by at
most some of their codewords. The rule uses the decode-enable rule only,
not the configuration's decode enable.

4.6 Configuration
-----------------

Configuration packets are single beats with ``rx_type`` = 1 in cycles that
carry no row data. A write updates a register and gets no response. A read
gets one response beat at ``out_*``. Formats and registers are in the
interface document (Spurrite-FEC interface, sections 3 and 4). Requests are
served in arrival order, and a read returns the register value after all
earlier writes.

5. Partition operation
======================

5.1 Units
---------

Each partition holds the following units. ROOT_ENGINES (1 to 3) sets the
number of root engines.

==================== =========================================================
Unit                 Function
==================== =========================================================
stream registers     two input stages, beat and row counters, row-valid and
                     break flags, decode-enable rule
access table         static plan of the upper-half reads for each beat
sram_ring            20 ``sram_256x64`` wrappers, per-macro arbitration,
                     read registers
codeword assembly    row select, lane rotation, position powers, 256
                     codeword bits per cycle
syndrome bank        64 accumulators of S1, S3, S5 and P, holding copy,
                     patch port
key-equation solver  one dual-processing pipelined SiBM, two codewords per
                     6 cycles
root engines         closed-form roots of lambda, degree to bit, one
                     codeword per 4 cycles each
write-back           flip queue, read-modify-write, same-word merge, patches,
                     row report
output register      departing beat
==================== =========================================================

5.2 Ring and rebank
-------------------

A partition keeps ten rows in its ring: the arriving row n, the eight rows
before it that its codewords reach, and the departing row n - 10. Row r is
held in ring slot r mod 10. Word k of row r (beat k) is stored at address k
of macro pair (r + k) mod 10. The low macro of a pair holds bits [63:0]
(even positions) and the high macro bits [127:64] (odd positions). Address
255 is unused. The arriving row n overwrites the departing row n - 10 word
by word at the same addresses, each word being read out before it is
overwritten.

5.3 Access plan
---------------

For each accepted beat k of row n the plan makes these accesses. All
pairs are computed from the real row and word as (row + word) mod 10.

=========================== ======================= ==========================
Access                      Row, word               Macros
=========================== ======================= ==========================
arriving write              n, k                    low and high of
                                                    (n + k) mod 10
departing read              n - 10, k + 1; row      low and high of
                            n - 9, word 0 at        (n + k + 1) mod 10, or
                            k = 254                 (n + 1) mod 10 at k = 254
upper-half read, low        row n - j, j odd, from  one low macro
                            the access table
upper-half read, high       row n - j, j even, from one high macro
                            the access table
flip read and write         rows n - 1 to n - 9     any macro left free
=========================== ======================= ==========================

Rows n - 1 to n - 8 hold exactly 255 low words and 255 high words that row
n's codewords need, so each beat makes one low and one high read. The
access table orders them so that no read meets the arriving or the
departing pair in the same beat, and so that the 64 low words of row n - 1
(positions with p mod 8 = 0) are read last, at beats 191 to 254. The table
is produced by ``scripts/gen_access_table.py``, which writes its text copy
(``tests/cases/access_table.csv``) and four generated RTL tables: the reads
of each beat, the first beat of each group, the powers of the upper-half
positions and the recent-read lookup of the write-back.
``scripts/check_access_table.py`` recomputes every pair from the real row
and word for all ten values of n mod 10, checks that every needed word is
read exactly once and that row n - 1 is read last, and checks the RTL
tables against the text copy. It fails on each of the bad tables kept in
``tests/cases/bad_access_tables``, one of which has a collision at beat
254.

5.4 Ordering rules and deadline
-------------------------------

The decode of row n - 1 (solver, roots and write-back) runs while row n
arrives. It flips bits of rows n - 1 to n - 9 only. Every flip of it must
have landed before the departing read of row n - 9 word 0, which belongs to
row n's beat 254. This is the decode deadline.

Because each bit belongs to exactly two codewords, the only bits that row
n's codewords read and row n - 1's decode may still flip are the lower-half
bits of row n - 1 with p mod 8 = 0. When such a flip lands after row n has
read its word, the write-back applies the flip's three powers to row n's
syndrome as a patch. Every other word that row n reads was last changed by
decodes that ended before row n began. The syndromes of row n are taken
into the holding copy after its beat 254 has been accumulated, with every
patch included.

Flips that have not landed at the deadline are dropped, and the row's late
flag is reported. At the rated rate the flips of errors at random
positions land by the deadline, up to 192 a row. Flips crowded into the
words of one macro late in a decode can be dropped with any number of
engines, for example 2 to 4 of the 12 flips of three errors in each of the
last four codewords of a row, all in words of one macro. A flip never
targets the arriving or the departing row. The flip queue holds six
words with one root engine and ten with two or three, where flips arrive
about as fast as they can be issued and wait there for a free macro.

A flip read is issued only when the arbitration, knowing the plan two
cycles ahead from the two input stages, can give the same macro to the
flip's write. The flip's write reaches the macro exactly two cycles after
its read, inside the four-cycle bound, which an RTL assertion checks. A
flip to a word that already has an entry in the queue, or whose read is in
flight up to the cycle in which the flipped word is registered, is merged
into that word's single write. The last flip read of a row is chosen while
beat 254 of the next row is still at the port, so its write lands by that
beat's access cycle. The row's late flag is set when flips were dropped or
its decode had not finished by then.

5.5 Root engines
----------------

Each engine takes one codeword every four cycles and solves lambda in
closed form, with its result 11 cycles after its input. A degree-1 lambda
gives its root directly. Degrees 2 and 3 share one path: the cubic is
reduced to w^3 + w = c and one root is taken from a 1024-entry table, the
other two following from a quadratic. A degree-2 lambda enters that path
as a cubic with an extra root at zero, which is then dropped. When the
reduced cubic has no linear term (errors at D, D + 341 and D + 682, for
example), a cube-root path is used instead. Each root alpha^-D is turned
into a degree D by a logarithm table. Codewords are dealt to the engines
in turn, so results leave in codeword order. From the load of the holding
copy to the last result takes at most 209 cycles with two or three engines
and 274 with one.

5.6 Row validity and decode enable
----------------------------------

A partition keeps, for each row, the count of consecutive valid rows ending
at it. A row that is not valid sets the count to 0, a valid row with a
break sets it to 1, and any other valid row adds 1, up to 9. After a core
reset the count is 0. The decode of row n is enabled when its count is 9,
which means that row n and its eight predecessors are valid and contiguous,
and ``cfg_decode_enable`` is 1 as sampled in cycle c + 5, where beat 254 of
row n is accepted in cycle c (section 5.9). A decode that is not enabled
flips nothing and counts nothing. Rows that are not valid still take their
slot and leave every partition with ``out_row_valid`` = 0, so every ring
stays aligned with the same rows.

5.7 Row report
--------------

Each partition reports every row once on its ``cnt_*`` port, in the second
cycle after beat 254 of the following row is accepted. The report gives
the corrected bits, the uncorrectable codewords, whether the decode-enable
rule held (regardless of ``cfg_decode_enable``) and whether flips were
dropped at the deadline. No report follows beat 254 of the first row after
a reset.

5.8 Latency and rated rate
--------------------------

A partition emits beat k of row r exactly d = 5 core cycles after it
accepts beat k of row r + 10, at any input rate: if ``in_valid`` is 1 in
cycle c, ``out_valid`` is 1 in cycle c + 5 with that beat's departing word.
So each iteration delays a row by exactly ten row periods of accepted beats
plus 5 cycles. The first ten rows after a core reset leave as rows that are
not valid.

The solver takes 192 cycles for the 64 codewords of a row. Each engine
takes 4 cycles per codeword, so one engine needs 256 cycles.

============= =============================== ================================
ROOT_ENGINES  Rated rate                      Bound
============= =============================== ================================
1             1 row per 311 core cycles       root engine, 256 cycles a row
2             1 beat per core cycle           solver, 192 cycles a row
3             1 beat per core cycle           solver, 192 cycles a row
============= =============================== ================================

ROOT_ENGINES is 1, the value whose partition comes nearest the estimate of
26,000 cells (section 9). One row per 311 cycles is the most that the
900 MHz receive clock delivers
(9 beats in 11 core cycles) and more than OTU4 needs (one row per 321
cycles).

5.9 Pipeline
------------

The stages of a beat accepted in cycle c are listed below.

============ =====================================================================
Cycle        Step
============ =====================================================================
c            ``in_valid`` at the port
c + 1        input stage 1 holds the beat and its plan; at beat 254 the count rule
             is applied and the decode window of row n - 1 closes
c + 2        input stage 2; the access registers load at the end of the cycle
c + 3        at the macro pins: write of row n word k, departing read, one low and
             one high table read
c + 4        read data at ``rd_out``; the read registers load at the end of the cycle
c + 5        accumulate into the syndrome bank; ``out_valid`` with word k of row
             n - 10
c + 6        ``hold_loaded`` after beat 254, then the decode starts
============ =====================================================================

The steps of a flip whose decoder result is accepted in cycle a are listed
below.

============ =====================================================================
Cycle        Step
============ =====================================================================
a + 1        degree turned into a row position
a + 2        ring slot and macro worked out
a + 3        flip merged into its word's entry or an in-flight read, or queued
x >= a + 4   flip read chosen for a macro that the plan leaves free for the read
             and for the write two cycles later
x + 1        read at the macro pins
x + 2        flipped word registered (last cycle for a merge)
x + 3        write at the macro pins; the patch is decided
x + 4        ``patch_valid`` at the syndrome bank
============ =====================================================================


6. Latency and throughput
=========================

The path from ``rx_*`` to ``out_*`` is the FIFO, the ingress, four
partitions, three spine stages and the output stage.

==================================== ==========================
Stage                                Core cycles
==================================== ==========================
FIFO write, synchronizers and read   at most 8
ingress                              2
four partitions                      4 x (10 row periods + 5)
three spine stages                   3
output stage                         2
==================================== ==========================

The total is 40 row periods plus at most 35 core cycles, inside the limit
of 40 row periods plus 64 cycles. A row leaves only as later rows arrive,
so a stream that stops holds its last 40 rows inside.

At the maximum receive rate (one beat per ``rx_clk`` cycle) the decoder
takes 115.2 Gb/s of row data, above the 111.8 Gb/s of OTU4, with no lost
beat.

7. Floorplan, power and routing
===============================

7.1 Partition
-------------

The partition is a portrait rectangle near 1:2. Its outline is derived
from the synthesized cell area at a starting utilization of 48% with the
macros counted. The twenty macros take 20 x 16.72 um x 42.0 um =
14,045 um2. The first estimate of the outline is 140 um by 275 um.

The macros stand in two column pairs of five rows, at the west and east
sides. In each row of a column pair the low macro is mirrored so that its
pins face the high macro's pins across a 10 um channel. The channel holds
the pair's address and write-data registers and its two 64-bit read
registers. The band between the column pairs holds the codeword assembly,
the syndrome bank and the output register. The solver, the root engines,
the write-back and the report logic sit in a band along the south edge.
The stream enters on the west edge and leaves on the east edge at the
height of the central band. Configuration, report, clock, reset and scan
pins are on the south edge.

Signals route on M1 to M6. One third of the M6 tracks is kept free for
framer buses that cross the decoder: horizontal bands 8 um tall, one in
every 24 um, which the partition's LEF leaves unobstructed. The grid has
M1 and M2 rails, vertical M5 straps that run through the bands, and
horizontal M6 straps between the bands, with the supply pins on M6.
Because the M5 straps cross the bands, no row is more than about 10 um of
M5 from an M6 strap.

7.2 Top
-------

The top is a rectangle near 670 um by 300 um. The four partitions stand in
a row from west to east in one orientation, so their M6 bands line up,
with channels of at most 12 um between them for the spine registers. The
FIFO macros, the ingress and the configuration handler are at the west
end, the output stage at the east end, and the counters along the south
edge. Top signals route on M1 to M7 and cross the partitions only on M7.
The M6 bands continue at the same heights across the channels and both
ends of the top as routing blockages for signals and supplies, so a
framer bus finds the same free tracks over the whole width of the decoder.

The top's supply grid (``flow/decoder/grid.tcl``) has M1 and M2 rails, an
M5 and M6 core ring, M5 and M6 straps that end on the ring, vertical M7
straps, and M8 and M9 straps across the whole die, with the supply pins on
M9. The register files at the west end get M5 and M7 straps of their own
at a finer pitch. Over the partitions the top's supply runs on M8 and M9
and on short M7 stubs, and M7 is left to the signals that cross them. Each
M7 strap that lies within a partition's width is cut at the partition's
south and north edges. In every other strap column a stub of the strap
stays from each via onto a partition M6 supply pin to the nearest via up
to an M8 strap of the same net, and stubs that overlap are merged. The
strap's other vias over the partition are removed. M6 and M8 both run east
to west, so a pin that lies under an M8 strap of the other net reaches its
own through a stub. The columns in between keep no M7 supply metal over a
partition, because stubs in all columns would close each column's tracks
as a whole strap does. On a trial grid on a placed partition abstract the
stubs were 2.0 to 3.8 um long (``runs/twelfth_routing.rst``, section 5).

7.3 Power and drop
------------------

The macros alone draw 408 mW (80 x 5 mW and 2 x 4 mW), about 2 W/mm2 over
the top's core. Static drop is limited to 2% per rail in total, shared as
0.5% to the partition and 1.5% to the top. The top is analysed with feed
points on its M9 straps at a bump pitch of 40 um, not over whole straps.
LVT is the main threshold voltage. SLVT is used only on paths that need
it, on at most 25% of the cells.

8. Clocking and timing budgets
==============================

8.1 Clock trees
---------------

Each partition has one tree on ``core_clk``. The SRAM views are typical
only, so sign-off derates them by 10%: the read path is 218 ps clock to
output, 240 ps after derate, into a read register in the channel. Each
SRAM input needs about 50 ps of hold. Clocking the macros' clock pins about
60 ps ahead of the registers that drive them gives that hold from the tree
and costs the read path 60 ps of its setup margin. The macros are
therefore taken off the tree builder's macro tree and hung on the register
tree at that offset. Port registers are placed near the mean clock
arrival. The top's tree is balanced to the partitions' own latencies.

8.2 Cycle budget
----------------

The core period is 909 ps. Setup uncertainty takes 27.3 ps, and 5% OCV
takes about 45 ps of a full-period path, which leaves about 835 ps for
clock to output, logic, wire and setup. The tightest planned cycles are
the SRAM read (about 300 ps with its 60 ps of early clock, leaving room
for the wire to the channel register) and the accumulate cycle: read
register, row select, lane rotation, shared position power, XOR into 31
bits and patch.

8.3 Partition port budgets
--------------------------

A partition's output register drives a spine register in the next channel,
which drives the next partition's input register. Each of the two hops has
one full period. The budget of one hop is derived below.

=========================================== ==========
Item                                        ps
=========================================== ==========
period                                      909.0
setup uncertainty                           -27.3
channel wire, about                         -40.0
left for the two sides of the pin           841.7
port delay outside the partition            460.0
partition's own side (909 - 27.3 - 460)     421.7
=========================================== ==========

The partition's SDC therefore gives its stream, configuration and report
ports an input and output delay of 460 ps, and its test ports half the
period. Synthesis maps to LVT alone, because given SLVT it took SLVT for
40% of the partition's cells against the limit of 25%; placement repair
swaps to SLVT only on paths that need it.

8.4 Timing exceptions of the flow
---------------------------------

Sign-off times each mode with its own constraints. The implementation
stages instead read the functional constraints and release the case
values of ``scan_en`` and ``scan_mode``, so that the shift paths are
repaired together with the functional ones. The stages then cut the
paths listed below. The endpoint counts were found by OpenSTA on the
placed top (stage ``3_place``, ideal clocks, slow corner) with each set
of constraints, and the table gives them for sign-off's two modes.

============================== =============== =================== ===================
Paths cut by the stages        Level           Sign-off, func      Sign-off, shift
============================== =============== =================== ===================
from ``scan_en``               both            none                none
from ``scan_mode``             both            none                none
from ``core_rst_n`` and        top             none                219 and 19 data
``rx_rst_n`` to synchronous                                        pins, setup and
data pins                                                          hold
============================== =============== =================== ===================

Both modes set ``scan_en`` and ``scan_mode`` by case analysis, to 0 in
``func`` and to 1 in ``shift``. A constant port starts no timing path,
so sign-off times nothing from either port, and the cut removes exactly
what sign-off leaves out. Timed at the core period without the cut, the
two ports would reach 3,041 and 238 endpoints of the top, with a worst
setup slack of -1,181 ps on the ``scan_en`` net. The cut is correct only
while both ports are steady, which places the following rules on their
use.

* ``scan_en`` is changed only while both clocks are stopped. No mode
  times its change from shift to capture and back.
* ``scan_mode`` has no load in a partition. At the top it drives only the
  reset selects of the three reset synchronizers, and a change reaches
  no register while each synchronizer's input equals its output. It is
  therefore changed only while each reset port is low, or high for at
  least two rising edges of its own clock.

The benches assert these rules, as the table below shows. Each assertion
is seen to fail on a planted fault (``make bench-faults``, and ``make
scan-shift-fault`` for the shift bench).

==================== ======================================== =========================
Bench                Assertion                                Planted fault
==================== ======================================== =========================
``fec_iteration_tb`` ``scan_en`` and ``scan_mode`` never      ``scan_en`` high for one
                     change after time 0                      cycle
``fec_decoder_tb``   ``scan_en`` never changes after time 0   ``scan_en`` high for one
                                                              cycle
``fec_decoder_tb``   ``scan_mode`` changes only under the     ``scan_mode`` raised one
                     rule above (``reset_config`` changes it  edge after a core reset
                     twice)                                   release
``scan_shift_tb``    ``scan_en``, ``scan_mode`` and both      ``scan_en`` low for one
                     resets hold their shift values           edge, and ``core_rst_n``
                                                              low for one edge
==================== ======================================== =========================

The cut from the reset ports is not made redundant by the constraints.
In ``func`` the case value of ``scan_mode`` closes each synchronizer's
bypass, and OpenSTA does not time through the synchronizers'
asynchronous clear, so no path from a reset port reaches a synchronous
data pin. Sign-off times only the recovery of the six synchronizer
flops, under the 900 ps bound. In ``shift`` the bypass is open, and the
shift constraints time each reset port as a data input of its domain.
Every one of those 238 endpoints is the D pin of a scan flop. A value at
D is not loaded while ``scan_en`` is 1, but it is loaded at a capture
(``scan_en`` at 0 and ``scan_mode`` at 1), which the ``reset_config``
run of the top bench exercises. At the shift rate, the shift mode's
setup and hold checks on these paths are the only ones that cover a
reset in capture. No proof or assertion backs the cut, so the stages
must time these paths as the shift mode does, with hold from the port at
its clock's mean arrival and a setup bound no looser than half the shift
period. On the placed top the hold slack of these paths is +82.4 ps from
``core_rst_n`` and +60.1 ps from ``rx_rst_n``, and the functional 900 ps
bound from the reset ports leaves them +467.2 and +673.5 ps of setup.

9. Size
=======

The customer's estimates are 26,000 cells per partition and 14,000 for
the top's own logic, 118,000 placed in all. ROOT_ENGINES moves the
partition's size most, and one engine is its smallest setting. The counts
below come from the synthesis of the partition with one engine (run 3 of
the run table) and of the top (run 1), with clock gates but without scan,
taps or repair buffers.

================================ ============ =============
Level                            Estimate     Synthesis
================================ ============ =============
fec_iteration                    26,000       64,304
fec_decoder, own logic           14,000       11,894
placed total                     118,000      about 269,000
================================ ============ =============

The partition exceeds its estimate. Its syndrome bank alone takes 30,723
cells, against 12,000 in the plan: each of the 64 accumulators holds 31
bits and adds four positions and a patch in every cycle. The count stays
within the 78,000 cells that the size check allows, 1.5 times the 52,000
of the locked limits. No logic was added to reach a size, and none was
cut to avoid one.

10. Rebank and port arbitration
===============================

10.1 Memory release
-------------------

The floorplan was first planned with one ``fakeram_256x128`` macro for
each row of the ring. The memory release withdraws that macro, and the
set-up script drops it from the installed macro list at build time.
Each row is therefore held in a pair of ``fakeram_256x64`` macros, the
low macro with bits [63:0] and the high macro with bits [127:64] of
every beat, so a partition has twenty single-port macros instead of
ten. The rows are skewed over the pairs as section 5.2 gives (word k
of row r at address k of pair (r + k) mod 10), so every pair holds one
word of every row at each address, and every access of a beat can be
given its own macro. SRAM read data is still registered in the cycle
in which it returns, and no latency of sections 5.8 and 6 changed.
``scripts/no_256x128.py`` checks that no netlist or DEF holds the
withdrawn macro.

10.2 Access table
-----------------

``scripts/gen_access_table.py`` writes the upper-half reads of every
beat into ``rtl/iteration/access_table.sv``, whose output gives the low
and the high read of a beat as a pair counted from the arriving row and
a word address. The stream registers add the arriving row's slot to
that pair two cycles before the access (section 5.9). Pairs below are
written n + x for (n + x) mod 10. The table below lists the stream
accesses of a few beats of row n.

==== ========= ========= ============================ ============================
Beat Arriving  Departing Low table read               High table read
     write     read
==== ========= ========= ============================ ============================
0    n + 0     n + 1     row n - 5, word 18, n + 3    row n - 2, word 64, n + 2
1    n + 1     n + 2     row n - 5, word 58, n + 3    row n - 2, word 96, n + 4
2    n + 2     n + 3     row n - 3, word 57, n + 4    row n - 4, word 89, n + 5
191  n + 1     n + 2     row n - 1, word 244, n + 3   row n - 4, word 217, n + 3
254  n + 4     n + 1     row n - 1, word 8, n + 7     row n - 2, word 8, n + 6
==== ========= ========= ============================ ============================

Beat 191 is the first that reads row n - 1 (section 5.3). At beat 254
the departing read is row n - 9 word 0, in pair n + 1.

10.3 Sharing the ports in one beat
----------------------------------

Each macro has one port and takes one access per cycle. The accesses of
a beat all reach the macro pins in the same cycle, c + 3 for a beat
accepted in cycle c. They are listed below in the order in which they
take a macro.

=========================== ======= =================================================
Access                      Macros  Rule
=========================== ======= =================================================
arriving write              2       both macros of pair n + k, address k
departing read              2       both macros of pair n + k + 1 (n + 1 at beat 254),
                                    address k + 1 (0 at beat 254)
low table read              1       the low macro that the table gives
high table read             1       the high macro that the table gives
flip read                   0 or 1  any macro that none of the above takes in the
                                    read cycle nor in the write cycle two later
flip write                  0 or 1  the macro of the flip read two cycles before
=========================== ======= =================================================

The four stream accesses never meet, because the table keeps both table
reads off the arriving and departing pairs, and because a low and a
high table read never fall in one pair at one address. A beat therefore
takes six of the twenty macros. The write-back issues at most one flip
read and one flip write per cycle, so at most eight macros are busy in a
cycle. A flip read waits while its macro is taken in either of its two
cycles. The outcome of each kind of meeting is given in the
Spurrite-FEC interface, section 5.

At a rate of r beats per cycle each macro carries 0.3 r stream accesses
per cycle on average, because a beat makes three accesses to the ten
low macros and three to the ten high macros. A flipped word adds two
accesses to one macro. The table below gives the stream share alone.

=============================== ============== ==================
Rate                            Beats a cycle  Stream share
=============================== ============== ==================
OTU4, one row per 321 cycles    0.794          23.8%
maximum receive rate (9 in 11)  0.818          24.5%
one beat per cycle              1.000          30.0%
=============================== ============== ==================

10.4 Busy share of each macro
-----------------------------

The macro model of the benches (``tb/models/fakeram_256x64.sv``) counts
the cycles in which each macro's chip select is set, from the first to
the last arriving write of its ring. It sorts the accesses of each cycle
into the stream accesses of section 10.3, using the access table's text
copy (``tests/cases/access_table.csv``), and flips, and pairs every flip
write with the flip read of its word. It reads the macro pins alone, so
it counts alike in RTL and in netlists. The figures below were made by
these commands, on the RTL of commit 6fa81e7:

.. code-block:: text

   signoff run signoff/fec_iteration.toml --only bench
   signoff run signoff/fec_decoder.toml --only bench

No bench run holds the OTU4 rate. The partition bench runs at the rated
rate, nine beats in eleven cycles, which is also the maximum receive
rate, and its ``gaps`` run at random gaps. The top-level bench's
``workload`` run sends 60 rows at an input bit error ratio of 4e-3, one
beat in every receive cycle, so its first partition (iteration 0) is
the first iteration at the maximum receive rate. The table below gives
the measured busy shares.

========================= ============ ======== =========== ======= ======= =======
Run                       Errors       Beats a  Flip writes Busy    Busy    Busy
                                       cycle                min %   mean %  max %
========================= ============ ======== =========== ======= ======= =======
top ``workload``, it. 0   4e-3         0.8182   3,848       26.42   26.60   26.83
top ``workload``, it. 1   left by 0    0.8182   1,776       25.27   25.49   25.66
top ``workload``, it. 2   left by 1    0.8182   801         24.81   24.96   25.10
top ``workload``, it. 3   left by 2    0.8182   278         24.65   24.69   24.76
partition ``density``     3 a codeword 0.8181   4,127       28.17   28.68   29.19
partition ``latency``     1.5e-3       0.8182   1,245       25.44   25.88   26.39
partition ``gaps``        1.5e-3       0.5694   1,241       17.71   18.01   18.35
========================= ============ ======== =========== ======= ======= =======

The ``density`` run has three errors in every codeword of rows 8 to 31,
about 1.5 times the flips of the first iteration at 4e-3. The busy share
of every macro of iteration 0 in the ``workload`` run is listed below.

====== ========= ==========
Pair   Low %     High %
====== ========= ==========
0      26.60     26.65
1      26.60     26.44
2      26.57     26.76
3      26.65     26.83
4      26.63     26.55
5      26.52     26.65
6      26.81     26.57
7      26.57     26.49
8      26.52     26.48
9      26.65     26.42
====== ========= ==========

At the OTU4 rate the same rows would give each macro the same accesses
per row over 321 cycles instead of 311.7, so the shares scale by
0.794 / 0.818. Scaled from iteration 0 of the ``workload`` run, and not
measured, that is 25.65% to 26.05% (mean 25.83%). In every run and
iteration the monitor found every planned stream access where section
10.3 puts it, and at most eight macros busy in one cycle.

10.5 Flip read-modify-write
---------------------------

A flip's read-modify-write must complete within four cycles of its read,
so that a later read of the word sees the flip. The write reaches the
macro two cycles after the read in every flip that the monitor paired,
as the table below gives.

========================= =========== ============== ==================
Run                       Flips       Read to write  Unpaired reads or
                                      (cycles)       writes
========================= =========== ============== ==================
top ``workload``, it. 0   3,848       2              0
partition ``density``     4,127       2              0
partition, all 7 runs     9,100       2              0
========================= =========== ============== ==================

The same holds in every other run of both benches, except that in the
top's ``core_reset`` run two flip reads of iteration 0 have no write:
a core reset cut those flips in flight, and the rows that they belong
to leave as rows that are not valid (section 3.3). The time that a flip waits in the queue before its
read is not seen at the macro pins and was not measured. It is bounded
only by the deadline of section 5.4, and every row report of the runs
above equals the model's, with no flip dropped where the model expects
none.
