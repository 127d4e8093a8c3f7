# Spurrite-FEC

Spurrite-FEC is the receive decoder for one OTU4 port of the
continuously interleaved BCH code of the CI-BCH thesis, not the
staircase FEC of ITU-T G.709.2 (OTU4-SC), so it cannot decode a G.709.2
transmitter. It is built in ASAP7 for a 1.1 GHz core clock. The top
level, `fec_decoder`, holds four identical hardened iteration
partitions, `fec_iteration`, a receive FIFO on two `fakeregfile_128x64`
macros, the row ingress, the spine, the configuration handler, the
counters and the output stage. Each partition keeps a ring of ten rows
in twenty `fakeram_256x64` macros and decodes the 64 BCH(1020,988)
codewords of every row with a syndrome bank, a dual-processing SiBM
solver and a closed-form root engine. The datasheet is
`doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and
the review findings in `doc/design_review.rst`.

![Routed top](runs/fec_decoder_routed.png)

The routed top above (run 49, macros in blue, M6 bands in yellow):
the four partitions from west to east, the ingress and receive FIFO at
the west edge, the output stage at the east edge, the counters and the
clock trunk along the south edge; signal and clock wiring only.

## Status

The design is not signed off. The partition's sign-off run on run 48 (partition sign-off run 11) ended in `SIGNOFF OPEN` with 25 checks passed, DRC, LVS, equivalence, gate simulation, the drop and the outline goal among them; slack, clocks and electrical are open, each failing item on its own pending row. The top's sign-off run on run 49 ended in `SIGNOFF FAIL` with 25 checks passed, DRC, LVS, electrical, clocks, crossings and the outline goal among them. It failed on setup (-47.2 ps, now on a pending row), on two pending rows of run 47 under which nothing fails any more (removed), and on the drop check, which stopped on a feed point that the new die's size left off the M9 straps; the feed points were written again from run 49's grid (`make decoder-bumps`), and the drop check on them passes (VDD 0.82%, VSS 1.05%, `--only ir`). The partition's level is open. Flat timing of run 49 with run 48 fails in the functional mode (setup -47.2 ps, hold -22.5 ps) and passes in shift. The scan shift simulation of the top on its final netlist had not finished at this commit.

The RTL is that of commit 9758e41, unchanged since. It decodes the thesis's
interleave (every bit keeps its lane, and the upper half of a codeword
is ordered by source row), counts a codeword whose locator has a
degree above 3 as uncorrectable, gives the write-back a flip queue of
10 entries with two or three root engines, and keeps DROPPED_READS at
the response queue. Both benches, the coverage bar and the mutant bars
pass under `signoff` at both levels, and the partition bench passes
with two and with three root engines (`make bench-engines`).

The current layout is partition run 48 and top run 49
(`runs/twelfth_routing.rst`). Run 48 was built from the RTL and flow of
commit fdea387. The RTL since then changes the partition only in the
write-back's queue depth with two or three engines, so at the
ROOT_ENGINES = 1 of the layout its synthesized netlist differs from run
48's in eight source-line attributes alone; `make` at a later commit
builds the partition again from synthesis. Run 49 was built from commit
c3602d0 on run 48's views. Earlier runs and their records are listed
in `runs/README.rst`.

The table below gives the targets against the measured results. Each
figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained line rate at maximum receive rate | at least 111.8 Gb/s | 115.21 Gb/s | top bench, workload, commit 9758e41 |
| Lost beats | 0 | 0 | top bench, workload, commit 9758e41 |
| Latency beyond 40 row periods | at most 64 cycles | 33 cycles | top bench, workload, commit 9758e41 |
| Iteration latency | 10 row periods + d | d = 5 cycles, every beat | partition bench, latency and gaps runs, commit 9758e41 |
| Deadline misses at the rated rate | 0 | 0 with one engine (density run); 0 with two and three engines at one beat per cycle, 192 flips a row (rate run) | partition bench, `make bench-engines`, commit 9758e41 |
| Line and branch coverage | at least 90% | partition 99.9% and 99.9%, top 99.8% and 99.8% | `signoff --only coverage`, commit 9758e41 |
| Mutants killed | sign-off bars | partition 90.0% (control 80.0%), top 93.3% (control 85.0%), both pass | `signoff --only mutants`, commit 9758e41 |
| No control output unknown after reset | four-state run | passes (14,815 cycles, 956 row beats, 5 reads) | `make own-x-after-reset`, commit 9758e41 |
| Partition setup slack at SS, placed, ideal clocks | within 5% (45 ps) | +30.7 ps (TNS 0) | run 48, `3_place` |
| Partition setup and hold after the tree | 0 | setup +30.1 ps, hold +7.0 ps; mean insertion 390.9 ps | run 48, `4_cts` |
| Partition setup and hold at global route | 0 | setup +38.4 ps, hold +3.1 ps (1,676 hold buffers), no overflow | run 48, `5_1_route` |
| Partition detailed-route markers | 0 | 0 after 8 passes | run 48, `5_2_route` |
| Partition setup and hold, routed and extracted | 0 | setup -15.8 ps (TNS -18.1 ps, 3 endpoints), hold -0.4 ps (1 endpoint), no ECO round | run 48, `6_final`; partition sign-off run 11 agrees |
| Partition slew and clock slew | 0.32 ns, 60 ps | 35 scan enable pins up to 0.333 ns (SS) and 0.348 ns (FF); one clock pin at 67.7 ps (TT) | partition sign-off run 11 |
| Partition IR drop | at most 0.5% | passes | partition sign-off run 11 |
| Partition power | report | 203.55 mW | partition sign-off run 11 |
| Partition cells | about 26,000 | 62,532 at synthesis, 73,209 after the tree with 9,912 hold buffers, 75,268 routed (netlist of `6_final`) | run 48 |
| Partition outline | at most 49,000 um2 | 47,703 um2 | partition sign-off run 11 (goal passes) |
| Partition DRC and LVS | sign-off | both pass (LVS traces metal only, the kit has no deck) | partition sign-off run 11 |
| Scan shift through every chain | pass | partition: 4 chains, 8,834 flops, pass on `6_final`; top: started on run 49, no result yet | `make scan-shift`, runs 48 and 49 |
| Top setup and hold after the tree, placement parasitics | 0 | setup -110.6 ps, hold +9.6 ps; the setup figure is the flow's own reading of the 900 ps reset bound through the scan bypass (core_rst_n into the output stage's registers), which the flow times with scan_mode left free and sign-off's functional mode, with scan_mode held at 0, does not | run 49, `4_cts` |
| Top setup and hold at global route | 0 | setup +19.2 ps (TNS 0), hold +10.0 ps (input-port paths 35 ps, partition and macro paths 80 ps of margin), no overflow | run 49, `5_1_route`, commit c3602d0 |
| Top detailed-route markers | 0 | 0 after 7 passes | run 49, `5_2_route` |
| Top setup and hold, routed and extracted, on the routed partition's views | 0 | setup -47.2 ps (TNS -726.8 ps), hold +3.1 ps; worst path `staged_valid` (middle of the south edge) into the enable of an output-stage clock gate, whose clock arrives 311 ps before the launch | run 49, `6_final` |
| Top's own cells | about 14,000 | 12,625 placed, 16,858 after the tree | run 49 |
| Top outline | at most 254,000 um2 | 247,640 um2 | top sign-off run on run 49 (goal passes) |
| Top static IR drop | at most 1.5% (the top's share of 2%) | passes: VDD 0.82% (at a clock buffer of the trunk at (365.9, 207.6) um), VSS 1.05% (at the west edge's register file), with no M7 strap over the partitions | `signoff run --only ir` on run 49 with the feed points written again from its grid |
| Top power | report | 844.28 mW with the four partitions | top sign-off run on run 49 |
| Top DRC, LVS, sign-off timing | sign-off | `SIGNOFF FAIL`, 25 checks passed (DRC, LVS, electrical, clocks, crossings, goals); setup -47.2 ps at 30 endpoints, hold +3.1 ps; the partition's level open | top sign-off run on run 49 |
| Flat timing, top with four routed partitions | 0 | func: setup -47.2 ps at SS (the top's own miss), +182.1 ps at FF; hold -22.2 ps at SS and -22.5 ps at FF, from the partitions' departure registers into the spine registers, which the views hide (run 47 with run 46: -42.6 and -24.0 ps); shift: setup +536.9 ps (SS) and +711.6 ps (FF), hold +19.5 ps (SS) and +5.7 ps (FF) | `scripts/flat_timing.py`, run 49 with run 48 |
| SLVT share | at most 25% | partition 0.9% routed (662 of 75,268 cells) | run 48 `6_final.v`, `make own-slvt-share` |
| Partition free M6 tracks | at least a third | 34.5% (1,658 of 4,809) in 13 bands | run 48 views, `make own-m6-free` |
| Macros | 82 | 20 per partition, 2 at the top | RTL |

The partition is well over its estimate of 26,000 cells with
ROOT_ENGINES = 1, the smallest setting. The syndrome bank alone takes
about 30,800 cells (64 accumulators of 31 bits with direct evaluation
of four positions and a patch each cycle), against the plan's 12,000.
The count is within the 78,000 that the size check allows (1.5 times
the locked 52,000). Nothing was padded or cut.

## Open items

Known misses and weaknesses, each with its figure:

* Correction with the thesis's interleave: codeword c of rows n and
  n - j (j = 1 to 8) share 64 bits, and four errors among them stall
  both. In the reference model four iterations leave 5,225 of 28,758
  errors at 4e-3 (rows 40 to 259), 1,394 at 3.5e-3, 281 at 3e-3 and 14
  at 2e-3; with the lane rotation of earlier releases they left 8 at
  4e-3. The model's 4e-3 performance test and its 2e-3 clean-stream test
  stay in as listed misses (strict expected failures), and the top's
  workload run now alarms every row. The design review's S1 row gives
  the code's weakness.
* With two or three root engines, 192 flips a row land by the deadline
  in every rate run (`make bench-engines`, and 300 random rows a setting
  in a probe), but not by construction: a pattern that crowds its flips
  onto a few macros can still run late, since one macro takes about one
  flip every two cycles.
* Partition setup: -15.8 ps extracted (TNS -18.1 ps, 3 endpoints, run
  48, no ECO round). `stream/return_beat[5]` launches at 418.4 ps and
  `assembly/upper_low_powers[3]` captures at 334.9 ps: clock skew, as in
  earlier runs. Hold: -0.4 ps at 1 endpoint (`decoder/solver/result_slot[16]`
  into the scan input of `departure/out_sor`), both modes at FF.
* Partition slew: the scan enable's net into `ring/gen_macro[17].address`
  leaves 35 SE pins up to 0.333 ns at SS (0.348 ns at FF) against
  0.32 ns, and one clock pin (`stream/stage2_plan[14]`) reads 67.7 ps at
  TT against 60 ps, in both modes. The flow repairs slew up to global
  route; an ECO round on the routed database, which would take them,
  reroutes every net (about the detailed route's 1 h 52 min) and was not
  run.
* Top setup: -47.2 ps extracted (TNS -726.8 ps, run 49), against +19.2 ps at global route. The worst path runs from `staged_valid`, the response register stage at the middle of the south edge, into the enable of a clock gate of the output stage, 330 um east, whose clock pin is reached 311 ps before the launch register's. No ECO round was run on the top.
* Flat timing of run 49 with run 48 (`scripts/flat_timing.py`, on its
  pending row): hold -22.2 ps (slow) and -22.5 ps (fast) from the
  partitions' departure registers into the spine registers. The top's
  80 ps margin at those pins halved the miss of run 47 with run 46
  (-42.6 ps); the gap between the views and flat timing is not read
  down.
* Top global route: the nets that span a partition (65 in run 49) are left out of the first slew repair, whose buffers over a partition stopped the router (GRT-0183); the later repairs take them.
* The partition layout (run 48) was built from the RTL of commit
  fdea387. The RTL at the later commits synthesizes to the same netlist
  at ROOT_ENGINES = 1 but for eight source-line attributes, which the
  stage stamps count, so `make` rebuilds the partition from synthesis.
* No antenna repair: the kit's technology LEF has no antenna rules and
  its library no diode cell, so `check_antennas` (run after detailed
  routing at both levels) has nothing to find, and sign-off's antenna
  check states the same of ASAP7.
* The scan shift simulation of the top takes about two hours on one
  thread, so it runs outside CI.
* The integration notes' and release notes' figures are still those of
  runs 27 and 36.

## Using it

The project needs the installed tools `signoff` (the sign-off command),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its
SystemVerilog reader, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and `rumur` for the protocol model.

The test command, which CI runs, is:

    make ci

It runs the model tests, the access-table checker on its good and bad
tables, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the partition's flow through global placement with the
constraint, macro, supply, floorplan and scan checks, and
`signoff run --early` on both levels, and the partition bench with two
and with three root engines (`make bench-engines`). From a clean clone
it took about 35 minutes on 15 cores before coverage was added (about
one minute more), mostly in the mutant checks and the partition's
synthesis and placement.

Other targets: `make iteration` and `make decoder` (each level to
detailed placement), `make build/fec_iteration/6_final.gds` and
`make build/fec_decoder/6_final.gds` (clock tree, global routing,
detailed routing in a set number of passes, fill, the routed-database
ECO when it is switched on, extraction and GDS), `make views` (the partition's LEF and Liberty, one corner a
session), `make signoff` (both levels to GDS, `signoff run` at both
levels, the own checks, the scan shift simulation and the hand-off
files), `make handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC and the
top's pin list in `build/handoff/`, each view read back by OpenROAD or
KLayout, and a manifest of checksums, runs and read-back results, with
the runs labelled by `RUN=36` or by `RUN_fec_iteration=27
RUN_fec_decoder=36`), `make own-checks` and `make own-faults` (the
project's own checks and their planted faults, `runs/own_checks.rst`),
`make scan-shift` and `make scan-shift-fault` (on the final databases), `make model` (the Murphi
model of the ring protocol, outside CI) and `make image` (the layout
picture of the placed partition) and `make routed-images` (pictures of
the routed levels).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `fec_pkg.sv`, `iteration/` (partition), `top/` |
| `tb/` | testbenches of both levels, SRAM simulation models in `tb/models/` |
| `model/` | Python reference model; `model/ring/` the Murphi model |
| `tests/` | model tests, unit benches, vectors and their generator in `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the Tcl stages; `Makefile` at the root |
| `scripts/` | generators of the tables and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |
