.. ------------------------------------------------------------------
.. design_review.rst  faults found in the plan and their fixes
.. ------------------------------------------------------------------

==============================
Spurrite-FEC design review
==============================

1. Review of the plan
=====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below comes with the case that
fails, and the plan was corrected before the RTL was written. The last
column names the test or run that covers the fix. Bench runs are named
as ``bench:run``, and every one named passes on the RTL of the commit
that the README gives. Coverage marked "planned" has no run yet.

The first review found the faults below.

==== ======== ================================ ================================ ===================================
ID   Severity Failing case                     Fix                              Covered by
==== ======== ================================ ================================ ===================================
R1   serious  One accumulator mixed Horner's   Direct evaluation of both        fec_iteration:groups (every lower
              rule for the lower half with     halves. Each cycle's position    group p mod 8 and all 510 upper (j,
              direct terms for the upper half  powers are shared by all 64      q) groups); fec_iteration:patch
              and patches. An upper-half error codewords. A patch adds the      (late flips that need patches)
              read at beat 0 was scaled 254    three powers of its position.
              more times and a good bit was
              flipped.
R2   serious  The departing pair was written   Every pair is computed from the  access-table checker with its bad
              as (n + k + 1) mod 10. At beat   real row and word. The checker   tables, one with a collision at
              254 the read is row n - 9 word 0 recomputes them.                 beat 254; ring model fault 1;
              in pair (n + 1) mod 10, so a                                      fec_iteration:density
              table read could meet it.
R3   serious  With one root engine the roots   The deadline is row n's beat     fec_iteration:density (cnt_late
              of codeword 63 came after the    254. The rated rate follows      zero at the rated rate and maximum
              deadline at full rate.           ROOT_ENGINES. A late flag is     density); fec_iteration:patch
                                               reported per row.                (windows at and below the limit)
R4   moderate A flip read on an idle cycle     Two input stages give the plan   RTL assertions of the write slot
              could meet an arriving write and two cycles ahead. A flip read is and the four-cycle bound, active in
              a table read on the next two     issued only when its write slot  every bench run; ring model faults
              cycles, so its write landed five is free. Flips to one word in    2, 3 and 5
              cycles after its read.           flight are merged.
R5   serious  A row that was not valid was     Every row leaves every partition fec_decoder:framing;
              withheld, so the next partition  as a full slot with its valid    fec_iteration:framing
              stored later rows in the wrong   flag. The output stage drops
              slots.                           rows that are not valid.
R6   serious  A cut row moved the ring on      The ingress completes a cut row  fec_decoder:framing (early starts
              early, and a late flip wrote a   with filler beats marked not     at beats 1, 128 and 254, a row of
              whole stale word into a row that valid. The ring advances by      300 beats, receive resets in mid-
              had moved on.                    whole rows.                      row)
R7   serious  A one-way FIFO flush let the     Both FIFO halves stay in reset   fec_decoder:framing, core_reset and
              core read stale entries up to    while either reset is active and reset_config (each reset alone in
              two laps old after a reset.      leave it only after seeing the   mid-traffic, pulses of one and two
                                               other's release.                 cycles, an access in the first
                                                                                cycle after each reset); FIFO unit
                                                                                bench with late synchronizers
R8   moderate Configuration packets were lost  Only row data waits for a start  fec_decoder:reset_config (reads in
              after a reset while no rows      of row. Configuration beats are  every cycle after each reset, no
              flowed.                          accepted once the handshake      rows)
                                               completes.
R9   serious  The macros draw about 2 W/mm2,   The drop is shared out: 0.5% to  sign-off ir at both levels with
              and the top's grid dropped more  the partition and 1.5% to the    feed points at the top (planned)
              than its share.                  top, fed at a 40 um bump pitch.
R10  serious  With M5 straps kept out of the   M5 straps run through the bands. floorplan check (bands blocked,
              M6 bands, rows in a band had no  Only M6 straps avoid them. Bands planted-fault run); own M6
              path to a pin.                   are about 8 um tall in every 24  reservation check on the
                                               um.                              partition's LEF and sign-off grid
                                                                                and ir (planned)
R11  moderate The units give about 6,000 cells Cells are counted per unit at    first synthesis record in runs/
              at the top, and the partition is the first synthesis and reported (counts per unit); hold buffer
              likely over 26,000. SRAM input   against the estimates. Macro     count after the clock tree
              hold would cost about 7,000      clock pins are clocked about 60  (planned)
              buffers.                         ps early.
==== ======== ================================ ================================ ===================================

2. Second review
================

A second reading of the plan and the requirements found the cases below.
They were settled in the specification before the RTL was written.

==== ======== ================================ ================================ ===================================
ID   Severity Failing case                     Fix                              Covered by
==== ======== ================================ ================================ ===================================
S1   serious  Without lane rotation, codeword  The upper half takes bit (m, p,  model test that two codewords
              c of row n shares 64 bits (63    c) into codeword (c + p div 8)   share at most one bit;
              for the oldest two rows) with    mod 64, so two codewords share   fec_iteration:rotation (four
              codeword c of each of rows n - 1 at most one bit (specification   errors in one lane at positions 8q,
              to n - 8, and four errors among  2.3).                            corrected by the next row); model
              the bits that two codewords                                       performance test at 4e-3
              share defeat every iteration
              (about one row in 15 at 4e-3).
S2   serious  After a lost row, later rows are A break bit travels with the     model test with the rule switched
              decoded against the wrong        first row after lost data or a   off and on; fec_decoder:review
              predecessors, and about 8% of    receive reset. It restarts the   (lost start of row, receive reset
              their codewords look             count of consecutive valid rows, between rows)
              correctable, so good rows are    so decoding stops across the
              miscorrected.                    gap.
S3   serious  Rows after an invalid row are    alarm_uncorrectable marks every  model test; fec_decoder:framing
              delivered without their own      delivered row not fully checked
              codewords ever running, with no  by enabled codewords, which are
              alarm.                           the first seven valid rows after
                                               a gap.
S4   moderate A start of row that arrives      A row whose start arrives during fec_decoder:review (start of row
              while a cut row is being filled  filling is discarded whole. The  while a cut row is filled)
              cannot be accepted without       ingress keeps reading the FIFO.
              overflowing the FIFO.
S5   serious  After a receive reset the read   The write pointer is held until  fec_decoder:reset_config (receive
              side could see the cleared write the read side acknowledges that  reset with the pointers at 2 after
              pointer before the reset flag    reads are blocked, and the       a write); FIFO unit bench with
              and replay an old configuration  cleared flag follows the clear   late-resolving synchronizers
              write.                           by two receive cycles.
S6   moderate The M6 bands end at each         The bands continue across the    top floorplan: 13 bands blocked
              partition's edge, so the top can channels and both ends of the    across the die (runs/top_placement);
              fill them and framer buses       top as routing blockages         a check of the free tracks over the
              cannot cross the decoder.        (specification 7.2).             routed top is planned
==== ======== ================================ ================================ ===================================
