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

The routed top above (run 54, macros in blue, M6 bands in yellow):
the four partitions from west to east, the ingress and receive FIFO at
the west edge, the output stage at the east edge, the counters, the
response stage and the clock trunk along the south edge; signal and
clock wiring only.

## Status

The design is not signed off. The current layout is partition run 50
and top run 54 (`runs/fourteenth_routing.rst`). The partition's
sign-off run on run 50 (partition sign-off run 12, recorded) ended in
`SIGNOFF FAIL` with 25 checks passed, DRC, LVS, equivalence, gate
simulation, clocks, the drop and the outline goal among them. It fails
on setup (-22.6 ps), on hold at one scan input (-3.3 to -5.4 ps) and on
slew along the scan enable's buffer chain (up to 0.360 ns against
0.32 ns), each failing item on its own pending row. One ECO round on
run 50 (run 53) took hold to -0.7 ps but setup to -68.0 ps and slew to
74 pins, and was not kept.

The top's recorded sign-off run on run 54 ended in `SIGNOFF FAIL` with
24 checks passed: slack (setup +11.3 ps, hold +2.9 ps in both modes at
every corner), clocks, crossings, the drop (VDD 0.79%, VSS 1.04%) and
the outline goal among them. No pin is over the slew limit, and its
routing, DRC and LVS checks find no marker, error or short. Those four
checks failed only on the pending rows of run 52
under which nothing failed any more (removed since), and its levels
check is open, since the partition's own run is `FAIL`. Flat timing of
run 54 with run 50 meets the shift mode at both corners and fails the
functional mode only on the partition's own misses (setup -22.6 ps
slow, hold -1.0 ps fast).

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

Run 50 was built from commit c891197. Run 54 was built from commit
01fc1e0 on run 50's views, with its detailed route on five threads
(`STAGE_THREADS_fec_decoder_5_2_route=5` on make's command line, beside
the partition's ECO round) where the Makefile gives ten. The
partition's stages were taken as built (`make -o`), since later flow
commits change `flow/global_route.tcl`, `flow/views.tcl` and the ECO
section of the partition's settings, which the partition's stamps read,
in ways that do nothing at the partition (the new steps are switched
on only at the top, and the ECO round is off again), so `make` at a
later commit
builds the partition again from global route and the top after it.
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
| Partition setup and hold, routed and extracted | 0 | setup -22.6 ps (TNS -0.62 ns, 86 endpoints, clock skew into the syndrome bank), hold -5.4 ps at FF (scan_in[3] into a scan input); an ECO round (run 53, not kept) read setup -68.0 ps | partition sign-off run 12 on run 50; run 53 |
| Partition slew and clock slew | 0.32 ns, 60 ps | 13 to 25 pins on the scan enable's buffer chain up to 0.341 ns (SS) and 0.360 ns (FF); clock slew passes | partition sign-off run 12 |
| Partition IR drop | at most 0.5% | passes | partition sign-off run 12 |
| Partition power | report | 204.48 mW | partition sign-off run 12 |
| Partition cells | about 26,000 | 65,451 at synthesis, 76,797 placed | partition sign-off run 12 |
| Partition outline | at most 49,000 um2 | 48,490 um2 | partition sign-off run 12 (goal passes) |
| Partition DRC and LVS | sign-off | both pass (LVS traces metal only, the kit has no deck) | partition sign-off run 12 |
| Scan shift through every chain | pass | partition: 4 chains, 8,954 flops, pass on `6_final`, planted faults fail; top: 6 chains (four through the partitions, 8,952 to 8,956 long), pass on run 52's `6_final` (5,495 s), not finished on run 54 | `make scan-shift`, runs 50 and 52 |
| Top setup and hold after the tree, placement parasitics | 0 | setup +11.7 ps, hold +9.6 ps | run 54, `4_cts` |
| Top setup and hold at global route | 0 | setup +9.3 ps (TNS 0), hold +9.8 ps (input-port paths 35 ps, partition-output paths 30 ps plus each output's gap, other partition and macro paths 80 ps), no overflow | run 54, `5_1_route` |
| Top detailed-route markers | 0 | 0 after 7 passes | run 54, `5_2_route` |
| Top setup and hold, routed and extracted, on the routed partition's views | 0 | setup +14.9 ps, hold +2.9 ps (flow report); sign-off reads setup +11.3 ps, hold +2.9 ps, both modes, every corner | run 54, `6_final`; top sign-off on run 54 |
| Top slew | 0.32 ns | no pin over; worst 0.234 ns (SS) | top sign-off on run 54 |
| Top outline | at most 254,000 um2 | 251,236 um2 (734.994 by 341.820 um) | top sign-off on run 54 |
| Top static IR drop | at most 1.5% (the top's share of 2%) | passes: VDD 0.79%, VSS 1.04%, at the 5,254 and 4,608 feed points, which `make decoder-bumps` writes unchanged from run 54's grid | top sign-off on run 54 |
| Top power | report | 849.06 mW with the four partitions | top sign-off on run 54 |
| Top DRC, LVS, sign-off timing | sign-off | `SIGNOFF FAIL`, 24 checks passed (slack, clocks, crossings, ir, goals among them); no routing marker, DRC error, LVS short or slew pin over; routing, DRC, LVS and electrical failed only on run 52's pending rows, under which nothing failed (removed since); the partition's level open | top sign-off on run 54 (recorded) |
| Flat timing, top with four routed partitions | 0 | func: setup -22.6 ps (SS, the partitions' own miss into the syndrome bank), +179.9 ps (FF); hold +9.6 ps (SS) and -1.0 ps (FF, inside partition 2); shift: setup +539.9 ps (SS), +712.4 ps (FF); hold +20.9 ps (SS), +0.1 ps (FF) | `scripts/flat_timing.py`, run 54 with run 50 |
| Macros | 82 | 20 per partition, 2 at the top | RTL |

The partition is well over its estimate of 26,000 cells with
ROOT_ENGINES = 1, the smallest setting. The syndrome bank alone takes
about 30,800 cells (64 accumulators of 31 bits with direct evaluation
of four positions and a patch each cycle), against the plan's 12,000.
The count is within the 78,000 that the size check allows (1.5 times
the locked 52,000). Nothing was padded or cut.

## Open items

Known misses and weaknesses, each with its figure:

* Partition setup: -22.6 ps extracted (TNS -0.62 ns, 86 endpoints, run
  50). `ring/read_data[19][5]` launches at 424.5 ps and
  `bank/gen_lane[36].accumulator/sum[12]` captures at 342.8 ps, through
  the assembly's rotation: clock skew, as in earlier runs. Hold: -3.3 ps
  (SS) to -5.4 ps (FF) at the scan input path from `scan_in[3]`, in both
  modes.
* Partition slew: the scan enable's buffer chain (`load_slew3199` to
  `load_slew3232`, each driving 11 to 37 pins) leaves 13 to 25 pins
  over 0.32 ns (up to 0.360 ns at FF), in both modes. The flow repairs
  slew up to global route, whose estimates left these under its margin.
* The ECO round on the partition (run 53) sized its clock pads, setup
  repair and hold buffers on run 50's wiring and then routed every net
  again: hold came to -0.7 ps, but setup fell to -68.0 ps and 74 pins
  went over the slew limit, and the round is not kept. A round that
  reroutes only the nets it touches has not been tried on this layout,
  and an earlier one on run 46 was stopped in its first routing pass
  (1,378,056 violations).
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
