# Spurrite-FEC

Spurrite-FEC is the receive decoder of the continuously interleaved BCH
code (ITU-T G.709.2 long-reach FEC) for one OTU4 port, built in ASAP7 for
a 1.1 GHz core clock. The top level, `fec_decoder`, holds four identical
hardened iteration partitions, `fec_iteration`, a receive FIFO on two
`fakeregfile_128x64` macros, the row ingress, the spine, the
configuration handler, the counters and the output stage. Each partition
keeps a ring of ten rows in twenty `fakeram_256x64` macros and decodes the
64 BCH(1020,988) codewords of every row with a syndrome bank, a
dual-processing SiBM solver and a closed-form root engine. The
datasheet is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings in `doc/design_review.rst`.

![Placed partition](runs/fec_iteration_placed.png)

The placed partition above (run 4 of `runs/README.rst`, RTL of commit
9d85147):
twenty macros in two column pairs, low macros mirrored to face their high
macros across the channels, and the hatched M6 bands kept free for
framer buses.

## Status

The design is not signed off. The RTL of both levels is complete and
passes both benches and the mutant bars under `signoff`. The partition
has been taken through detailed placement at full size with its 20
macros and meets setup there with ideal clocks; the early sign-off check
passes on it and on the top's netlist. The top has been placed once
with views of the placed partition, and its long paths are recorded.
Clock trees, routing, GDS and a full sign-off run are open. The test command passed
from a clean clone in 33 minutes on commit 2609f45, after a first
rehearsal had found the partition's port budgets missing from its
sign-off configuration (`runs/ci_rehearsal.rst`).

The table below gives the targets against the measured results. Each
figure names the run that made it; runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained line rate at maximum receive rate | at least 111.8 Gb/s | 115.21 Gb/s | top bench, workload, commit 9d85147 |
| Lost beats | 0 | 0 | top bench, workload, commit 9d85147 |
| Latency beyond 40 row periods | at most 64 cycles | 33 cycles | top bench, workload, commit 9d85147 |
| Iteration latency | 10 row periods + d | d = 5 cycles, every beat | partition bench, latency and gaps runs |
| Deadline misses at the rated rate | 0 | 0 | partition bench, density run |
| Partition setup slack at SS, placed, ideal clocks | within 5% (45 ps) | +1.1 ps (TNS 0) | run 4, commit 9d85147 |
| Partition hold slack, placed, ideal clocks | 0 | -4.4 ps (no hold repair before the clock tree) | run 4 |
| Partition cells | about 26,000 | 64,597 at synthesis | run 4, commit 9d85147 |
| Top's own cells | about 14,000 | 11,894 at synthesis | run 1, commit 17b59f8 |
| Top setup slack, placed with partition views, ideal clocks | 0 | -588 ps (scan chain ends far from their pins), -121 ps (core reset across the die) | `runs/first_top_placement.rst`, RTL of 9d85147 |
| SLVT share | at most 25% | 10 cells (0.0%) | run 4 |
| Macros | 82 | 20 per partition, 2 at the top | RTL |
| Clock, routing, IR drop, DRC, LVS | sign-off | not run | open |

The partition is well over its estimate of 26,000 cells with
ROOT_ENGINES = 1, the smallest setting. The syndrome bank alone takes
about 30,700 cells (64 accumulators of 31 bits with direct evaluation of four
positions and a patch each cycle), against the plan's 12,000. The count
is within the 78,000 that the size check allows (1.5 times the locked
52,000). Nothing was padded or cut.

## Using it

The project needs the installed tools `signoff` (the sign-off command),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its
SystemVerilog reader, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and `rumur` for the protocol model.

The test command, which CI runs, is:

    make ci

It runs the model tests, the access-table checker on its good and bad
tables, `signoff run --only lock,design,bench` and the mutant check at
both levels, the partition's flow through global placement with the
constraint, macro, supply, floorplan and scan checks, and
`signoff run --early` on both levels. From a clean clone it takes about
35 minutes on 15 cores, over the 20 minutes aimed at, mostly in the
mutant checks (about 12 minutes) and the partition's synthesis and
placement.

Other targets: `make iteration` (partition to detailed placement),
`make decoder` (top synthesis), `make model` (the Murphi model of the
ring protocol, outside CI), `make image` (the layout picture).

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
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |
