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
passes both benches, the coverage bar and the mutant bars under
`signoff`. The flow has stages from placement to GDS at both levels:
clock trees with the SRAMs clocked ahead of their drivers, global
routing with resistance-aware layers, detailed routing and fill,
extraction at both corners, GDS through KLayout, and the partition's
views one corner a session.

In the second routing pass (runs 8 and 9, `runs/second_routing.rst`)
the partition was routed globally with no overflow at new adjustments
(0.20, 0.45 on M2, 0.10 on M6) and its detailed route went from 23,799
violations after the first pass to 4,838 after the second. The top got
its own clock trunk along its south edge, since no horizontal wire of
the top may cross a partition (the M6 bands are kept for the framer
buses) and the tree builder's H-tree ran round them: after global
route the top reads setup -68.9 ps and hold -12.3 ps, against -599 ps
and -496 ps with the H-tree.

The scan shift simulation passes on every chain of both levels after
global routing, whose connections the later stages keep (runs E and F
of `runs/scan_shift.rst`).

The partition is routed to GDS (run 10, `runs/third_routing.rst`):
detailed routing in eight passes left 16 spacing markers on M4 at the
SRAMs, and the extracted layout reads setup -105.4 ps and hold
-15.3 ps. Its second full sign-off run ended in `SIGNOFF OPEN`: 21
checks passed, and six failed only on the items that `signoff/pending`
lists with their figures (timing, IR drop, clock and signal slew, port
buffers, the 16 markers, and a register-naming mismatch between the
netlist and the RTL). The first run had also failed `structure` (two
unread inputs, now listed with their reason) and `mutants` (a bench
that did not start; it passed in the second run).

The top is routed to GDS too (run 12, after run 11's routed database
was lost to an edit of the router's script during the run): 3 shorts
on M6 between clock nets and an obstruction are left, and the final
stage reads setup -109.1 ps and hold -26.9 ps with the partition's
views from after its tree. The top has no full sign-off run yet; its
layout and timing checks ran on their own (section 6 of the record).
The branch `synth-array-names` holds the synthesis and placement fixes
that the partition's run called for (run 13, open items below).

The RTL is frozen at commit 7f44ad2. A later RTL change needs a reason
from a report, a review or a failing test. The first such candidates
are named under "Open items".

The table below gives the targets against the measured results. Each
figure names the run that made it; runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained line rate at maximum receive rate | at least 111.8 Gb/s | 115.21 Gb/s | top bench, workload, commit 7f44ad2 |
| Lost beats | 0 | 0 | top bench, workload, commit 7f44ad2 |
| Latency beyond 40 row periods | at most 64 cycles | 33 cycles | top bench, workload, commit 7f44ad2 |
| Iteration latency | 10 row periods + d | d = 5 cycles, every beat | partition bench, latency and gaps runs |
| Deadline misses at the rated rate | 0 | 0 | partition bench, density run |
| Line and branch coverage | at least 90% | partition 99.9% and 99.9%, top 99.8% and 99.8% | `signoff --only coverage`, commit 9059b80 (`tb/README.rst`) |
| Partition setup slack at SS, placed, ideal clocks | within 5% (45 ps) | +16.7 ps (TNS 0) | run 5, commit 0014725 |
| Partition setup slack at SS, global route, propagated clocks | 0 | -76.3 ps (TNS -9.7 ns) | run 8, `5_1_route` |
| Partition hold slack at FF, global route | 0 | -8.6 ps (repaired after the tree only) | run 8, `5_1_route` |
| Partition setup and hold, routed and extracted | 0 | setup -105.4 ps (TNS -39.4 ns), hold -15.3 ps | run 10, `6_final`; partition sign-off runs agree |
| Partition detailed-route markers | 0 | 16 (M4 spacing at 16 SRAMs) | run 10, `5_2_route`; sign-off `routing` |
| Partition IR drop | at most 0.5% | 1.26% VDD, 1.21% VSS | partition sign-off, `SIGNOFF OPEN` |
| Partition power | report | 202.5 mW | partition sign-off, `SIGNOFF OPEN` |
| Partition free M6 tracks | at least a third | 34.2% (1,654 of 4,834) in 13 bands | run 10 views, `make own-m6-free` |
| Partition cells | about 26,000 | 64,597 at synthesis, 77,406 after the tree with 12,346 hold buffers, 77,468 routed | run 7, commit c94744b; run 10 |
| Partition after the tree, propagated clocks | 0 | setup -128.5 ps (TNS -32.6 ns), hold +9.3 ps | run 7, `4_cts` |
| Top's own cells | about 14,000 | 12,176 placed, 16,483 after the tree (3,120 hold buffers), 18,023 routed | run 9, commit 9e7bc1d; run 12 |
| Top setup slack, placed with partition views, ideal clocks | 0 | +119.3 ps (TNS 0) | run 9, commit e332589 |
| Top setup and hold after the tree, placement parasitics | 0 | setup +47.1 ps, hold +9.9 ps | run 9, `4_cts` |
| Top setup and hold at global route | 0 | setup -68.9 ps (TNS -1.3 ns), hold -12.3 ps | run 9, `5_1_route` |
| Top setup and hold, routed and extracted, partition views after the tree | 0 | setup -109.1 ps (TNS -5.0 ns), hold -26.9 ps (TNS -0.54 ns) | run 12, `6_final` |
| Top detailed-route markers | 0 | 3 (M6 shorts of clock nets with an obstruction) | run 12, `5_2_route` |
| Flat timing, top with four routed partitions | 0 | setup -109.1 ps; hold -96.0 ps (func, SS), -55.7 ps (func, FF), -130.4 ps (shift, SS) | `make own-checks`, run 12 (`runs/own_checks.rst`) |
| SLVT share | at most 25% | partition 2.0% after the tree, 3.3% routed; top 0.4% | run 7 and run 9, `4_cts`; run 10 `6_final.v` |
| Macros | 82 | 20 per partition, 2 at the top | RTL |
| Partition DRC and LVS | sign-off | both pass (DRC on 100 of 496 windows; LVS traces metal only, the kit has no deck) | partition sign-off, `SIGNOFF OPEN` |
| Top DRC, LVS, IR drop, power, sign-off timing | sign-off | not run | open |

The partition is well over its estimate of 26,000 cells with
ROOT_ENGINES = 1, the smallest setting. The syndrome bank alone takes
about 30,700 cells (64 accumulators of 31 bits with direct evaluation of four
positions and a patch each cycle), against the plan's 12,000. The count
is within the 78,000 that the size check allows (1.5 times the locked
52,000). Nothing was padded or cut.

## Open items

The partition's sign-off run (`runs/third_routing.rst`, section 5)
is open on the items in `signoff/pending`; the top has not run. Known
misses and weaknesses, each with its figure:

* The partition's synthesis widens its written register arrays
  (`bank.hold`, `ring.read_data`) and names their flops by the wide
  word, so sign-off's `rtl` check pairs 2,647 of 6,989 registers with
  the wrong RTL bits. The netlist's wiring matches the RTL bit for bit
  and the check passed once only the names were changed. The fix, which
  maps those arrays to flops as the RTL is read, is on the branch
  `synth-array-names`; its synthesis passed the `rtl` check at 64,591
  cells. The branch also repairs tie fanout and buffers every port at
  placement; with both (run 13), the partition after its tree read setup
  -70.0 ps (TNS -3.1 ns) and hold +9.4 ps, against run 7's -128.5 ps
  (TNS -32.6 ns), and 75,745 cells; at global route, with no
  overflow, setup -18.4 ps (TNS -0.14 ns) and hold -9.4 ps, against run
  8's -76.3 ps (TNS -9.7 ns). Its detailed route has not run.
* The flow on `main` repairs no tie fanout and buffers no port: one
  tie cell drives 128 AND inputs across the syndrome bank (slew
  1.595 ns against 0.32 ns, 195 pins), and 78 ports meet logic
  directly. The fix is on the branch named above.
* Partition IR drop 1.26% against its 0.5% share: the grid is fed only
  over its M6 pins.
* Partition clocks: port-register skew 55.7 ps against 45.5 ps (6 of
  289), and 171.9 ps slew at 21 gated clock pins.
* Partition routing: 16 M4 spacing markers, one at each of 16 SRAMs,
  between the macro and one read-data net; the router stopped changing
  them after its sixth pass.
* The routed-database ECO (`flow/eco.tcl`) is in the flow but off: on
  the top's global-route database its repair worked (setup +10.2 ps,
  hold +10.0 ps) but the incremental route ended in GRT-0183
  (`runs/third_routing.rst`, section 4).
* The top's layout and timing checks (sign-off `--only`, no verdict,
  `runs/third_routing.rst` section 6) fail on the partition's LEF (the
  top was built with the abstract from after the partition's tree, not
  the routed one), slew of 0.485 ns at the output stage's queue, 8 ports
  without a buffer, setup -109.1 ps, hold -53.8 ps into the counters,
  removal -153.2 ps in shift at the core reset synchronizer, and clock
  slew 80.4 ps. The top's full run (its DRC alone would take hours)
  waits for a top built with the routed partition.
* Flat timing of the top with four routed partitions misses hold by up
  to 130.4 ps (shift, slow corner), far more than either level shows
  on its own; the paths across the partition's edge are not traced
  yet.
* The top's detailed route takes 2 hours 39 minutes on ten threads and
  leaves 3 M6 shorts of clock nets with an obstruction (run 12). Its
  routed setup is -109.1 ps (the counters' accumulation) and hold
  -26.9 ps (counters, and the spine into partition 2), with the
  partition's views from after its tree.
* Partition setup: -76.3 ps (TNS -9.7 ns) at global route after
  repair of the worst path (run 8), -105.4 ps (TNS -39.4 ns) routed and
  extracted (run 10). The worst paths are the clock-gate enables
  of the write-back unit's read-modify-write registers (`rmw_mask`,
  `rmw_select`, `rmw_word`), of the flip queue entries and of the
  ring's SRAM address registers, with 13 to 20 logic levels from the
  stream registers (`runs/partition_clock_tree.rst`). Computing those
  enables a cycle earlier is the RTL candidate.
* Partition hold: met after the tree (+9.3 ps at FF on placement
  parasitics, run 7) with 12,346 hold buffers, 10,053 of them on scan
  inputs in one pass; -8.6 ps at global route, where the partition does
  not repair hold, and -15.3 ps routed (34 endpoints at the SRAMs'
  address and write-data pins, run 10). The buffers take the partition to 77,406 cells.
* Top: no horizontal wire of the top crosses a partition (the M6 bands
  are kept for the framer buses), so the top's east-west nets and its
  clock trunk share the south zone, 21.6 um high. After global route
  the top reads setup -68.9 ps (TNS -1.3 ns, the counters'
  accumulation) and hold -12.3 ps (run 9); its repairs at that stage
  run on placement parasitics, which do not see the routes round the
  partitions, and left both worse than before them. One reset net
  (`reset_iteration_n[2]`) crosses partition 2 with 273 overflow.
* The top is placed and routed by the partition's views after its
  clock tree (`4_cts`), so that both levels route side by side. Those
  views come from placement parasitics; sign-off times the top by the
  routed partition's views.
* No antenna repair: the kit's technology LEF has no antenna rules and
  its library no diode cell, so `check_antennas` (run after detailed
  routing at both levels) has nothing to find, and sign-off's antenna
  check states the same of ASAP7.
* The scan shift simulation of the top takes two to two and a half
  hours on one thread, so it runs outside CI (`runs/scan_shift.rst`).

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
`signoff run --early` on both levels. From a clean clone it took about
35 minutes on 15 cores before coverage was added (about one minute
more), mostly in the mutant checks and the partition's synthesis and
placement.

Other targets: `make iteration` and `make decoder` (each level to
detailed placement), `make build/fec_iteration/6_final.gds` and
`make build/fec_decoder/6_final.gds` (clock tree, global routing,
detailed routing in a set number of passes, fill, the routed-database
ECO when it is switched on, extraction and GDS), `make views` (the partition's LEF and Liberty, one corner a
session), `make signoff` (both levels to GDS, `signoff run` at both
levels, the own checks, the scan shift simulation and the hand-off
files), `make handoff` (GDS, LEF, Liberty, netlists, SPEF and SDC in
`build/handoff/`), `make own-checks` and `make own-faults` (the
project's own checks and their planted faults, `runs/own_checks.rst`),
`make scan-shift` and `make scan-shift-fault`, `make model` (the Murphi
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
