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

The partition is routed to GDS again (run 14, `runs/fourth_routing.rst`),
with the synthesis that keeps the RTL's register names and with a tie
cell at each tie load and a buffer at every port (merged from the
branch `synth-array-names`). Its extracted layout reads setup -27.9 ps
(TNS -3.1 ns) and hold -15.4 ps, against run 10's -105.4 ps (TNS
-39.4 ns) and -15.3 ps, and the router again left 16 M4 spacing markers
at the SRAMs. Its third sign-off run ended in `SIGNOFF FAIL` on one
output budget that no pending row named (out_data[1], -3.0 ps); with
that row added, the fourth ended in `SIGNOFF OPEN`, 22 checks passed.
Both passed `rtl` and the port-buffer and tie-cell items that run 10
failed, and are open on IR drop (1.42% against 0.5%), clock slew and
port skew, signal slew, setup, hold and the 16 markers.

The top's only routed layout is still run 12 (`runs/third_routing.rst`),
built with the partition's views from after its tree: 3 M6 shorts of
clock nets with an obstruction, setup -109.1 ps and hold -26.9 ps.
The top now takes the routed partition's views in every stage, and the
partition's abstract is closed on every layer but over the M6 bands.
Trials of the top to global route on run 10's views (runs 15 to 18)
have no overflow, meet the reset synchronizers' removal check in shift
that the flow had hidden, and leave 22 pins over the slew limit where
392 were; setup stays at -72 ps, from a clock tree balanced on
placement parasitics, on which a counter's leaf arrives 286 ps earlier
once routed.
The top's first full sign-off run was stopped by a memory guard beside
the partition's detailed route, after 11 checks had passed; it has no
verdict.

The top's global-route stage now pads the leaves a second time on the
router's parasitics and repairs incrementally, and the partitions'
reset registers are fenced to the south edge (commit dbb92a0,
`runs/fifth_routing.rst`). On run 14's routed views (run 21) the top
reads setup -65.5 ps at one endpoint and hold +9.9 ps at global route,
with 202 hold buffers there and no overflow, against -72.7 ps (TNS
-561 ps) and 1,589 buffers in run 15. The one miss is the top's scan
input into partition 0, whose chain 0 begins 343 um from its pin; on
the branch `scan-chain-start` each chain begins at its end nearer its
scan_in pin (142 um for chain 0), which needs another partition run.
Flat timing of run 12's top with run 14's partition reads setup
-109.1 ps and hold -107.9 ps (func, slow), -62.5 ps (func, fast) and
-171.4 ps (shift, slow): run 12 was placed for run 9's views.

The branch `partition-grid` holds the next partition run (run 19,
through its tree; its global route was stopped at the session's end): a denser M5 grid with M6 straps at the band edges, which
read 0.35% of IR drop in OpenROAD's own analysis against 1.31% for the
present grid on the same model, clock leaf wires limited to 60 um, and
hold and slew repair at global route.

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
| Partition setup slack at SS, global route, propagated clocks | 0 | -18.4 ps (TNS -0.14 ns) | run 13, `5_1_route` |
| Partition hold slack at FF, global route | 0 | -9.4 ps (repaired after the tree only) | run 13, `5_1_route` |
| Partition setup and hold, routed and extracted | 0 | setup -27.9 ps (TNS -3.1 ns), hold -15.4 ps | run 14, `6_final`, commit 87a618f; partition sign-off run 3 agrees |
| Partition detailed-route markers | 0 | 16 (M4 spacing at 16 SRAMs) | run 14, `5_2_route` (run 10 the same) |
| Partition IR drop | at most 0.5% | 1.42% VDD, 1.24% VSS | partition sign-off run 3, run 14 |
| Partition power | report | 201.96 mW | partition sign-off run 3, run 14 |
| Partition free M6 tracks | at least a third | 34.8% (1,680 of 4,834) in 13 bands | run 14 views, commit 870f3f4, `make own-m6-free` |
| Partition cells | about 26,000 | 64,591 at synthesis, 75,745 after the tree with 10,753 hold buffers, 75,775 routed | run 13, commit aca6458; run 14 |
| Partition after the tree, propagated clocks | 0 | setup -70.0 ps (TNS -3.1 ns), hold +9.4 ps | run 13, `4_cts` |
| Top's own cells | about 14,000 | 12,176 placed, 16,483 after the tree (3,120 hold buffers), 18,023 routed | run 9, commit 9e7bc1d; run 12 |
| Top setup slack, placed with partition views, ideal clocks | 0 | +119.3 ps (TNS 0) | run 9, commit e332589 |
| Top setup and hold after the tree, placement parasitics | 0 | setup +47.1 ps, hold +9.9 ps | run 9, `4_cts` |
| Top setup and hold at global route | 0 | setup -65.5 ps at one endpoint (the scan input into partition 0), hold +9.9 ps, no overflow, on run 14's routed views | trial run 21, commit dbb92a0 (`runs/fifth_routing.rst`) |
| Top setup and hold, routed and extracted, partition views after the tree | 0 | setup -109.1 ps (TNS -5.0 ns), hold -26.9 ps (TNS -0.54 ns) | run 12, `6_final` |
| Top detailed-route markers | 0 | 3 (M6 shorts of clock nets with an obstruction) | run 12, `5_2_route` |
| Flat timing, top with four routed partitions | 0 | setup -109.1 ps; hold -107.9 ps (func, SS), -62.5 ps (func, FF), -171.4 ps (shift, SS), -99.1 ps (shift, FF) | `scripts/flat_timing.py`, run 12 with run 14 (`runs/fifth_routing.rst`) |
| SLVT share | at most 25% | partition 2.9% routed; top 0.4% after the tree | run 14 `6_final.v`; run 9 `4_cts` |
| Macros | 82 | 20 per partition, 2 at the top | RTL |
| Partition DRC and LVS | sign-off | both pass (DRC on 100 of 496 windows; LVS traces metal only, the kit has no deck) | partition sign-off run 3, run 14 |
| Top DRC, LVS, IR drop, power, sign-off timing | sign-off | not run | open |

The partition is well over its estimate of 26,000 cells with
ROOT_ENGINES = 1, the smallest setting. The syndrome bank alone takes
about 30,700 cells (64 accumulators of 31 bits with direct evaluation of four
positions and a patch each cycle), against the plan's 12,000. The count
is within the 78,000 that the size check allows (1.5 times the locked
52,000). Nothing was padded or cut.

## Open items

The partition's fourth sign-off run (`runs/fourth_routing.rst`, run 14)
is open on the items in `signoff/pending`; the top has no verdict. Known misses and weaknesses, each
with its figure:

* Partition output budget: `out_data[1]` misses its setup budget by
  3.0 ps at the slow corner (from `departure/out_row_valid`, run 14).
* Partition setup: -27.9 ps (TNS -3.1 ns, 425 endpoints), from the
  stream registers' lane selects into the syndrome bank's
  accumulators across 64 lanes (run 14). The next run's tree (run 19)
  reads -25.8 ps against run 13's -70.0 ps.
* Partition hold: -15.4 ps at the fast corner (79 endpoints at SRAM
  write, enable and address pins, which are clocked ahead of their
  registers) and -6.2 ps on one scan input at the slow corner; the
  partition repairs hold after its tree only. Run 19 repairs it at
  global route as well.
* Partition IR drop: 1.42% on VDD and 1.24% on VSS against its 0.5%
  share (run 14). M5 alone carries the supply across each framer band.
  The grid of run 19 reads 0.35% in OpenROAD's own analysis; sign-off
  has not measured it.
* Partition clocks: clock slew 99.9 ps against 60 ps at 27 pins of
  gated leaves whose sinks stand up to 100 um apart, and port-register
  skew 62.7 ps against 45.5 ps (128 of 290; the output registers of
  `departure` stand that far before the mean arrival). Run 19 limits
  leaf wires to 60 um; nothing in the flow places the port registers'
  leaves yet.
* Partition signal slew: 0.377 ns against 0.32 ns at 53 pins of the
  lane-select nets (run 14); run 19 repairs slew with a margin at
  global route.
* Partition routing: 16 M4 spacing markers, one at each of 16 SRAMs,
  between the macro and one read-data net, in runs 10 and 14 alike;
  the router stops changing them after its sixth pass.
* The top's first full sign-off run was stopped after 39 minutes by a
  memory guard; no top verdict exists. The top's known misses on its
  routed layout of run 12 are in `signoff/pending`.
* Top setup at global route: -65.5 ps at one endpoint, the top's
  `scan_in[0]` into partition 0 in the functional mode (run 21). The
  partition's chain 0 begins 343 um from its scan_in pin; the fix, on
  the branch `scan-chain-start`, needs another partition run. The
  counters' miss of runs 15 to 17 is gone with the padding on routed
  clock nets.
* The top has not been routed in detail on the routed partition's
  views; its 3 M6 shorts (run 12) are not yet known to be gone.
* The routed-database ECO (`flow/eco.tcl`) is in the flow but off: on
  the top's global-route database its repair worked (setup +10.2 ps,
  hold +10.0 ps) but the incremental route ended in GRT-0183
  (`runs/third_routing.rst`, section 4). It can now repair hold in one
  pass counted from the extracted slack (`eco_hold_pass`); that has not
  been run on a routed database.
* Flat timing of run 12's top with run 14's partition misses setup by
  109.1 ps and hold by up to 171.4 ps (shift, slow corner). The
  functional hold miss runs from partition 0's port register into a
  spine register 222 ps later, since run 12 was placed for run 9's
  views; the shift misses are the reset synchronizers' removal checks
  that the flow now restores after the tree. The top is to be routed
  again on the final partition's views.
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
