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

The routed top above (run 54, whose wiring run 56 keeps; macros in blue, M6 bands in yellow):
the four partitions from west to east, the ingress and receive FIFO at
the west edge, the output stage at the east edge, the counters, the
response stage and the clock trunk along the south edge; signal and
clock wiring only.

## Status

The design is not signed off. The current layout is partition run 55
and top run 57 (`runs/fifteenth_routing.rst`), each one ECO round on
the routed database of partition run 50 and top run 54. The
partition's sign-off run on run 55 (partition sign-off run 15,
recorded) ended in `SIGNOFF OPEN` with 26 checks passed, DRC, LVS,
routing, equivalence, gate simulation, mutants, clocks, the drop and
the outline goal among them; only its slack and electrical checks are
open. Setup passes (+6.2 ps at SS); the
partition misses hold by 0.8 ps at FF at two data inputs of one SRAM
and slew at one scan-enable pin (0.322 ns at SS to 0.335 ns at FF
against 0.32 ns), each on its own pending row. Three attempts were made
on run 50's layout: a round with a new global route of every net
(run 53, not kept), a round that kept the standing wiring (stopped in
the router's first pass), and run 55.

Top run 57 keeps run 54's wiring and gives ten BUFx2 cells on the
`scan_in[0]` and `scan_in[3]` input paths their SLVT twins, which take
up the delay of the partition's new hold buffers behind those ports
(flow's final report: setup +10.5 ps, hold +2.9 ps, no slew violator).
Its recorded sign-off run ended in `SIGNOFF FAIL` with 27 checks
passed: slack (setup +6.9 ps, hold +2.9 ps, both modes, every corner),
electrical, LVS, DRC, routing and the drop (power 849.10 mW) pass. It
fails the macro check, since the top was placed and routed on run 50's
partition LEF and run 55's LEF has other M6 obstructions, and its levels
check is open while the partition's run is `OPEN`. The next step is
the top built again on run 55's views. A first round on
run 54 (run 56) lost the wiring of the swapped cells' 14 nets, which
the sign-off's LVS check found open; that run was stopped and wrote no
record. Flat timing of run 57 with run 55 meets setup in both modes at both
corners (+1.5 ps at the functional mode's slow corner, the top's
`scan_in[0]` into partition 0's first scan flop) and reads only the
partition's SRAM-input hold miss (-0.8 ps) at the fast corner of both. The top's six scan chains shift through the four
partitions (run 56's netlist, which run 57 shares, with run 55's).

The RTL is that of commit c891197. It decodes the CI-BCH thesis's
interleave with the upper half in source-row order and each of its bits
rotated to codeword (c + p div 8) mod 64, so that any two codewords
share at most one bit; it counts a codeword whose locator has a degree
above 3 as uncorrectable, gives the write-back a flip queue of 10
entries with two or three root engines, and keeps DROPPED_READS at the
response queue. The model tests, both benches (the partition's new
`rotation` run among them, which fails on the lane-kept RTL of commit
8fe36b9), the coverage bar and the mutant bars pass under `signoff` at
both levels on commit ead20f8, and the partition bench passes with two
and with three root engines (`make bench-engines`).

Run 50 was built from commit c891197 and run 54 from commit 01fc1e0 on
run 50's views (its detailed route on five threads,
`STAGE_THREADS_fec_decoder_5_2_route=5` on make's command line, where
the Makefile gives ten). Run 55 is the partition's ECO stage at commit
8d10298 on run 50's routed database, and run 56 the top's ECO stage at
commit ba1f5bb on run 54's routed database with run 55's views; each
took the stages before it as they stood (`make -o`). Later commits
change `flow/eco.tcl` only in steps that the partition's round does
not take, and the top's stamps read the partition's views, so `make`
at a later commit builds the partition's ECO stage again and the top
from its floorplan on run 55's views.
Earlier runs and their records are listed in `runs/README.rst`.

The table below gives the targets against the measured results. Each
figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained line rate at maximum receive rate | at least 111.8 Gb/s | 115.21 Gb/s | top bench, workload, commit ead20f8 |
| Lost beats | 0 | 0 | top bench, workload, commit ead20f8 |
| Latency beyond 40 row periods | at most 64 cycles | 33 cycles | top bench, workload, commit ead20f8 |
| Correction at a bit error ratio of 4e-3 | reference model | 8 of 28,758 errors left after four iterations (rows 40 to 259) | `tests/model`, commit ead20f8 |
| Deadline misses at the rated rate | 0 | 0 with one engine (density run); 0 with two and three engines at one beat per cycle, 192 flips a row at random positions (rate run) | partition bench, `make bench-engines`, commit ead20f8 |
| Line and branch coverage | at least 90% | partition 99.92% and 99.90%, top 99.79% and 99.78% | `signoff --only coverage`, commit ead20f8 |
| Mutants killed | sign-off bars | partition 90.0% (control 80.0%), top 96.7% (control 85.0%), both pass | `signoff --only mutants`, commit ead20f8 |
| No control output unknown after reset | four-state run | passes (14,815 cycles, 956 row beats, 5 reads) | `make own-x-after-reset`, commit c891197 |
| Partition setup slack at SS, placed, ideal clocks | within 5% (45 ps) | -2.2 ps | run 50, `3_place` |
| Partition setup and hold after the tree | 0 | setup -41.7 ps (repair stopped, RSZ-0062), hold +8.7 ps; mean insertion 415.3 ps | run 50, `4_cts` |
| Partition setup and hold at global route | 0 | setup +16.2 ps, hold +5.6 ps, no overflow | run 50, `5_1_route` |
| Partition detailed-route markers | 0 | 0 after 8 passes | run 50, `5_2_route` |
| Partition setup and hold, routed and extracted | 0 | setup +6.2 ps (SS); hold -0.8 ps at FF at two data inputs of `ring/gen_macro[12].memory` (2 of 19,534 endpoints); run 50 read setup -22.6 ps and hold -5.4 ps | partition sign-off run 14 on run 55 |
| Partition slew and clock slew | 0.32 ns, 60 ps | 1 pin, `ring/gen_macro[16].enable`'s SE, 0.322 ns (SS) to 0.335 ns (FF), 60 um from its scan-enable net's driver; clock slew passes; run 50 had 13 to 25 pins up to 0.360 ns | partition sign-off run 14 on run 55 |
| Partition IR drop | at most 0.5% | passes | partition sign-off run 14 |
| Partition power | report | 204.50 mW | partition sign-off run 14 |
| Partition cells | about 26,000 | 65,451 at synthesis, 76,835 placed | partition sign-off run 14 |
| Partition outline | at most 49,000 um2 | 48,490 um2 | partition sign-off run 14 (goal passes) |
| Partition DRC and LVS | sign-off | both pass, routing check passes (LVS traces metal only, the kit has no deck) | partition sign-off run 14 |
| Scan shift through every chain | pass | partition: 4 chains, 8,954 flops, pass on run 55's `6_final` (263 s); the planted faults of `make scan-shift-fault` fail as they should (an earlier partition database, `runs/scan_shift.rst`); top: 6 chains (four through the partitions, 8,952 to 8,956 long, and 2,612 and 409 at the top), pass (5,301 s) | `make scan-shift`, run 55; run 56's top netlist (which run 57 shares) with run 55's |
| Top setup and hold after the tree, placement parasitics | 0 | setup +11.7 ps, hold +9.6 ps | run 54, `4_cts` |
| Top setup and hold at global route | 0 | setup +9.3 ps (TNS 0), hold +9.8 ps (input-port paths 35 ps, partition-output paths 30 ps plus each output's gap, other partition and macro paths 80 ps), no overflow | run 54, `5_1_route` |
| Top detailed-route markers | 0 | 0 after 7 passes | run 54, `5_2_route` |
| Top setup and hold, routed and extracted, on the routed partition's views | 0 | run 57 on run 55's views: setup +10.5 ps, hold +2.9 ps (flow report; -17.5 ps before its ten swaps); run 54 on run 50's views: +14.9 ps and +2.9 ps (flow), +11.3 ps and +2.9 ps at sign-off, both modes, every corner | run 57, `6_final`; run 54, `6_final` and top sign-off on run 54 |
| Top slew | 0.32 ns | no pin over; worst 0.234 ns (SS) | top sign-off on run 54 |
| Top outline | at most 254,000 um2 | 251,236 um2 (734.994 by 341.820 um) | top sign-off on run 54 |
| Top static IR drop | at most 1.5% (the top's share of 2%) | passes: VDD 0.79%, VSS 1.04%, at the 5,254 and 4,608 feed points, which `make decoder-bumps` writes unchanged from run 54's grid | top sign-off on run 54 |
| Top power | report | 849.06 mW with the four partitions | top sign-off on run 54 |
| Top DRC, LVS, sign-off timing | sign-off | `SIGNOFF FAIL`, 27 checks passed: slack (setup +6.9 ps, hold +2.9 ps, both modes, every corner), electrical, LVS, DRC, routing, ir; macros fail (run 55's LEF has other M6 obstructions than run 50's, on which the top was routed); the partition's level open | top sign-off on run 57 (recorded) |
| Flat timing, top with four routed partitions | 0 | func: setup +1.5 ps (SS, `scan_in[0]` into partition 0's first scan flop), +160.7 ps (FF); hold +10.4 ps (SS) and -0.8 ps (FF, the partition's own SRAM-input miss in partitions 0 to 2); shift: setup +539.9 ps (SS), +712.4 ps (FF); hold +21.3 ps (SS) and -0.8 ps (FF, the same miss) | `scripts/flat_timing.py`, run 57 with run 55 |
| Macros | 82 | 20 per partition, 2 at the top | RTL |

The partition is well over its estimate of 26,000 cells with
ROOT_ENGINES = 1, the smallest setting. The syndrome bank alone takes
about 30,800 cells (64 accumulators of 31 bits with direct evaluation
of four positions and a patch each cycle), against the plan's 12,000.
The count is within the 78,000 that the size check allows (1.5 times
the locked 52,000). Nothing was padded or cut.

## Open items

Known misses and weaknesses, each with its figure:

* The top (run 57) was laid out on run 50's partition LEF; run 55's LEF
  has other M6 obstructions, and the top's sign-off fails its macro
  check on that (the merged GDS passes DRC and LVS). The top must be
  built again on run 55's views. Other top figures in the table below
  are from its sign-off run on run 54 unless they name run 57.
* Partition hold: -0.8 ps at FF at two data inputs of
  `ring/gen_macro[12].memory` (run 55). The launching flop drives them
  through a BUFx6f with 83 loads, and the SRAM's clock comes 33 ps later
  through a BUFx4 on a long wire; its typical-only view, derated, asks
  50 ps of hold. In run 50 the SRAMs' worst data inputs met hold by
  0.1 to 1.4 ps in the flow's reading, with no room for new wires.
* Partition slew: one scan-enable pin, `ring/gen_macro[16].enable`'s SE,
  reads 0.322 ns (SS) to 0.335 ns (FF) against 0.32 ns, 60 um from the
  BUFx24 that drives its net (run 55). It read under the limit in run
  50; run 55's route laid the net anew.
* Both need a cell and a route, and on this partition an ECO round
  routes every net again (about 1 h 15 min of detailed routing): the
  router, run over the standing wiring of untouched nets, read about
  1.48 million violations on it in its first pass. The three attempts
  on run 50's layout (run 53 with a new global route, the round keeping
  the wiring, and run 55 on the kept guides) are in
  `runs/fourteenth_routing.rst` and `runs/fifteenth_routing.rst`; the
  next would add a hold buffer at the SRAM's inputs and a buffer at the
  far pin in a round like run 55's.
* Flips of errors at random positions land by the deadline at the
  rated rate, up to 192 a row, with one, two and three root engines
  (`make bench-engines`, density run). Flips crowded into the words of
  one macro late in a decode can be dropped with any number of engines
  and in rows with few errors: of three errors in each of a row's last
  four codewords, all in words of one macro, 2 to 4 of the 12 flips are
  dropped and the row's late flag is set. A macro takes a flip only
  about every two or three cycles between its stream accesses, and the
  last codeword's locator comes at most 209 cycles (two or three
  engines) or 274 cycles (one engine) after the load of the holding
  copy. The dropped bits are decoded again by later codewords and
  iterations.
* The partition's timing views give each output only its latest arc,
  so the top's sign-off times hold at the partitions' outputs on those.
  The top's hold repair adds each output's gap from `flow/views.tcl`,
  and flat timing (`scripts/flat_timing.py`) is the check of those
  paths.
* No antenna repair: the kit's technology LEF has no antenna rules and
  its library no diode cell, so `check_antennas` (run after detailed
  routing at both levels) has nothing to find, and sign-off's antenna
  check states the same of ASAP7.
* The scan shift simulation of the top takes about 90 minutes on one
  thread, so it runs outside CI.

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
