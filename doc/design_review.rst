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
column names the test or run that covers the fix. Coverage marked
"planned" has no passing run yet.

The first review found the faults below.

==== ======== ================================ ================================ ===================================
ID   Severity Failing case                     Fix                              Covered by
==== ======== ================================ ================================ ===================================
R1   serious  One accumulator mixed Horner's   Direct evaluation of both        partition bench: single errors at
              rule for the lower half with     halves. Each cycle's position    every lower position group and
              direct terms for the upper half  powers are shared by all 64      every upper (j, q) group, and a
              and patches. An upper-half error codewords. A patch adds the      late flip that needs a patch
              read at beat 0 was scaled 254    three powers of its position.    (planned)
              more times and a good bit was
              flipped.
R2   serious  The departing pair was written   Every pair is computed from the  access-table checker with its bad
              as (n + k + 1) mod 10. At beat   real row and word. The checker   tables, one with a collision at
              254 the read is row n - 9 word 0 recomputes them.                 beat 254; partition bench at the
              in pair (n + 1) mod 10, so a                                      rated rate (planned)
              table read could meet it.
R3   serious  With one root engine the roots   The deadline is row n's beat     partition bench at the rated rate
              of codeword 63 came after the    254. The rated rate follows      and maximum error density with
              deadline at full rate.           ROOT_ENGINES. A deadline-miss    cnt_late asserted zero (planned)
                                               flag is reported per row.
R4   moderate A flip read on an idle cycle     Two input stages give the plan   RTL assertion of the four-cycle
              could meet an arriving write and two cycles ahead. A flip read is bound, active in every bench run
              a table read on the next two     issued only when its write slot  (planned)
              cycles, so its write landed five is free. Flips to one word in
              cycles after its read.           flight are merged.
R5   serious  A row that was not valid was     Every row leaves every partition top bench: framing-error run,
              withheld, so the next partition  as a full slot with its valid    rows before and after the bad one
              stored later rows in the wrong   flag. The output stage drops     decoded, the bad one dropped
              slots.                           rows that are not valid.         (planned)
R6   serious  A cut row moved the ring on      The ingress completes a cut row  top bench: early start of row at
              early, and a late flip wrote a   with filler beats marked not     several beats, a long row and a
              whole stale word into a row that valid. The ring advances by      receive reset in mid-row (planned)
              had moved on.                    whole rows.
R7   serious  A one-way FIFO flush let the     Both FIFO halves stay in reset   top bench: each reset alone in
              core read stale entries up to    while either reset is active and mid-traffic, pulses of one and two
              two laps old after a reset.      leave it only after seeing the   cycles, an access in the first
                                               other's release.                 cycle after each reset (planned)
R8   moderate Configuration packets were lost  Only row data waits for a start  top bench: configuration read
              after a reset while no rows      of row. Configuration beats are  right after each reset with no row
              flowed.                          accepted once the handshake      traffic (planned)
                                               completes.
R9   serious  The macros draw about 2 W/mm2,   The drop is shared out: 0.5% to  sign-off ir at both levels, with
              and the top's grid dropped more  the partition and 1.5% to the    feed points at the top (planned)
              than its share.                  top, fed at a 40 um bump pitch.
R10  serious  With M5 straps kept out of the   M5 straps run through the bands. own M6 reservation check on the
              M6 bands, rows in a band had no  Only M6 straps avoid them. Bands partition's LEF; sign-off grid and
              path to a pin.                   are about 8 um tall in every     ir (planned)
                                               24 um.
R11  moderate The units give about 6,000 cells Cells are counted per unit at    first synthesis counts in runs/;
              at the top, and the partition is the first synthesis and reported hold buffer count after the clock
              likely over 26,000. SRAM input   against the estimates. Macro     tree (planned)
              hold would cost about 7,000      clock pins are clocked about
              buffers.                         60 ps early.
==== ======== ================================ ================================ ===================================

2. Second review
================

A second reading of the plan and the requirements found the cases below.
They were settled in the specification before the RTL was written.

==== ======== ================================ ================================ ===================================
ID   Severity Failing case                     Fix                              Covered by
==== ======== ================================ ================================ ===================================
S1   serious  Without lane rotation, codeword  The upper half takes bit (m, p,  model test of four errors in the
              c of row n and codeword c of row c) into codeword (c + p div 8)   formerly shared group; top bench
              n - 1 share 64 bits, and four    mod 64, so two codewords share   case (planned)
              errors among them defeat every   at most one bit.
              iteration (about one row in 15
              at 4e-3).
S2   serious  After a lost row, later rows are A break bit travels with the     model test with the rule switched
              decoded against the wrong        first row after lost data or a   off and on; top bench lost-row
              predecessors, and about 8% of    receive reset. It restarts the   case (planned)
              their codewords look             count of consecutive valid rows,
              correctable, so good rows are    so decoding stops across the
              miscorrected.                    gap.
S3   serious  Rows after an invalid row are    alarm_uncorrectable marks every  model test; top bench framing run
              delivered without their own      delivered row not fully checked  (planned)
              codewords ever running, with no  by enabled codewords, which are
              alarm.                           the first seven valid rows after
                                               a gap.
S4   moderate A start of row that arrives      A row whose start arrives during top bench early start during
              while a cut row is being filled  filling is discarded whole. The  filling (planned)
              cannot be accepted without       ingress keeps reading the FIFO.
              overflowing the FIFO.
S5   serious  After a receive reset the read   The write pointer is held until  top bench receive reset with the
              side could see the cleared write the read side acknowledges that  FIFO at a non-zero position
              pointer before the reset flag    reads are blocked, and the       (planned); not provable with
              and replay an old configuration  cleared flag follows the clear   equal synchronizer delays in
              write.                           by two receive cycles.           simulation
S6   moderate The M6 bands end at each         planned for the top floorplan:   not built yet
              partition's edge, so the top can the bands continue across the
              fill them and framer buses       channels and both ends as
              cannot cross the decoder.        routing blockages, checked over
                                               the routed top's full width
==== ======== ================================ ================================ ===================================
