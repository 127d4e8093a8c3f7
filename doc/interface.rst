.. ------------------------------------------------------------------
.. interface.rst  ports, registers and packet formats
.. ------------------------------------------------------------------

==============================
Spurrite-FEC interface
==============================

This document gives what is seen at the ports and registers of
``fec_decoder`` and ``fec_iteration``. The operation behind it is in the
Spurrite-FEC receive decoder specification.

1. Top-level ports
==================

The ports of ``fec_decoder`` are listed below. Every input is registered
at the edge of the block before it is used, and every output leaves a
register.

=================== ====== ======= ========== =====================================
Port                Dir    Width   Clock      Function
=================== ====== ======= ========== =====================================
core_clk            in     1                  core clock, 1.1 GHz
rx_clk              in     1                  receive clock, 900 MHz
core_rst_n          in     1       async      core reset, active low
rx_rst_n            in     1       async      receive reset, active low
rx_valid            in     1       rx_clk     beat present
rx_sor              in     1       rx_clk     start of row (row data beats)
rx_type             in     1       rx_clk     0 row data, 1 configuration
rx_data             in     128     rx_clk     beat
out_valid           out    1       core_clk   beat present
out_sor             out    1       core_clk   first beat of a delivered row
out_type            out    1       core_clk   0 row data, 1 read response
out_data            out    128     core_clk   beat
alarm_uncorrectable out    1       core_clk   row beat may hold residual errors
scan_en             in     1                  scan shift enable
scan_mode           in     1                  scan test mode
scan_in             in     6                  chain inputs (0 to 4 core, 5 rx)
scan_out            out    6                  chain outputs
=================== ====== ======= ========== =====================================

The input stream is at the west edge, the output stream and the alarm at
the east edge, and the test ports at the south edge.

2. Partition ports
==================

The ports of ``fec_iteration`` are listed below, all on ``core_clk``.
``core_rst_n`` is synchronous here. The row flags hold the same value for
all 255 beats of a row, except that ``in_row_valid`` may fall inside a cut
row.

================== ====== ======= ============================================
Port               Dir    Width   Function
================== ====== ======= ============================================
core_clk           in     1       core clock
core_rst_n         in     1       synchronous reset, active low
in_valid           in     1       beat present
in_sor             in     1       beat 0 of a row
in_row_valid       in     1       beat belongs to a valid row
in_row_break       in     1       row follows lost data
in_data            in     128     beat
out_valid          out    1       departing beat present
out_sor            out    1       beat 0 of the departing row
out_row_valid      out    1       departing row is valid
out_row_break      out    1       departing row follows lost data
out_data           out    128     departing beat, zero if the row is not valid
cfg_decode_enable  in     1       decoding enabled for this iteration
cnt_valid          out    1       row report present, one cycle
cnt_corrected      out    8       bits flipped by the row's decode (0 to 192)
cnt_uncorrectable  out    7       uncorrectable codewords (0 to 64)
cnt_enabled        out    1       the decode-enable rule held for the row
cnt_late           out    1       flips were dropped at the deadline
scan_en            in     1       scan shift enable
scan_mode          in     1       scan test mode
scan_in            in     4       chain inputs
scan_out           out    4       chain outputs
================== ====== ======= ============================================

The stream enters at the west edge and leaves at the east edge. The
configuration, report, clock, reset and test ports are at the south edge.

A partition accepts at most one beat per cycle and never stalls. The rows
it receives must be whole rows of 255 beats with ``in_sor`` on beat 0,
which the top's ingress guarantees. After a reset the first beat must be a
start of row. In every cycle with ``out_valid`` = 0, ``out_sor``,
``out_row_valid``, ``out_row_break`` and ``out_data`` are zero, and in
every cycle with ``cnt_valid`` = 0 the ``cnt_*`` fields are zero.
``out_row_break`` is free on a row with ``out_row_valid`` = 0, because the
next partition's count rule ignores it there. The design passes the row's
``in_row_break``, which is 0 on the first ten rows after a reset.

3. Configuration packet and read response
=========================================

A configuration beat has ``rx_type`` = 1 and ``rx_valid`` = 1. Its
``rx_sor`` is ignored. The fields are listed below.

=========== ============================================================
Bits        Field
=========== ============================================================
[7:0]       register address
[8]         1 write, 0 read
[15:9]      reserved, ignored
[31:16]     tag, returned in the read response
[63:32]     write data
[127:64]    reserved, ignored
=========== ============================================================

A read response has ``out_type`` = 1, ``out_sor`` = 0 and
``alarm_uncorrectable`` = 0. Its fields are listed below.

=========== ============================================================
Bits        Field
=========== ============================================================
[7:0]       register address of the request
[8]         0
[9]         1 if the address is not mapped, else 0
[15:10]     zero
[31:16]     tag of the request
[63:32]     read data, zero for an address that is not mapped
[127:64]    zero
=========== ============================================================

Writes to an address that is not mapped, or to a read-only register, are
ignored.

4. Registers
============

All registers are 32 bits wide. Counters saturate at 0xFFFFFFFF and are
cleared by a write of any value. The register map is below.

========= ======================== ====== ============ ==================================
Address   Name                     Access Reset        Function
========= ======================== ====== ============ ==================================
0x00      IDENTITY                 RO     0x46454331   block identity ("FEC1")
0x01      CONTROL                  RW     0x0000000F   [3:0] decode enable, iteration 0 to 3,
                                                       [31:4] read as zero, writes ignored
0x02      FRAMING_ERRORS           RC     0            framing errors (specification 4.3)
0x03      DROPPED_READS            RC     0            reads discarded on a full queue
0x04      PARAMETERS               RO     ROOT_ENGINES [1:0] root engines per partition
0x10+i    CORRECTED_BITS[i]        RC     0            bits flipped by iteration i
0x14+i    UNCORRECTABLE[i]         RC     0            uncorrectable codewords, iteration i
0x18+i    DEADLINE_MISSES[i]       RC     0            rows with dropped flips, iteration i
========= ======================== ====== ============ ==================================

RC marks a counter that a write clears. Iteration i (0 to 3) is the i-th
partition from the input. A counter adds each row report of its partition
in the cycle after the report.

5. Requests that meet
=====================

The outcome of requests that meet on one address or resource is given
below.

============================================= ========================================
Case                                          Outcome
============================================= ========================================
Two flips on one word in flight together      Merged into one write that carries both,
                                              up to the cycle in which the flipped word
                                              is registered. A flip that arrives in the
                                              write cycle of an entry for its word opens
                                              a new entry. No flip is lost.
A flip and a table read on one macro          The table read takes the macro. The
                                              flip read waits for a free cycle.
A flip and the arriving write or departing    The stream access takes the macro. The
read on one macro                             flip read waits.
A flip to a word that row n has read before   The flip lands and row n's syndrome is
the flip's write cycle (row n - 1,            patched once with the whole merged mask.
p mod 8 = 0)                                  The outcome equals a read after the flip.
Configuration write then read of one          One beat per cycle, so they never meet
register                                      in a cycle. The read returns the written
                                              value.
``CONTROL`` write while a decode starts       The decode uses the written value when
                                              its enable is sampled (specification
                                              5.6) at least 11 core cycles after the
                                              write's beat is sampled at ``rx_*``, and
                                              either value before that.
Counter clear while a row report arrives      The clear applies first and the arriving
                                              count is added, so the counter holds the
                                              new report's count.
Read of a counter while a report arrives      The read returns the value before the
                                              report.
Read response and row data on the output      Row data goes first. The response waits
                                              in the queue.
Read request with the response queue full     The request is discarded and counted in
                                              DROPPED_READS. A response waits until
                                              the cycle in which it is at ``out_*``.
                                              A read request reaches the queue at most
                                              12 core cycles after its beat is sampled
                                              at ``rx_*``.
============================================= ========================================
