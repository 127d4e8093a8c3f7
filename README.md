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

The build folder, which lives outside the repository, was lost three
times when the machine was shut down: with runs 12 to 22 during run 19's
detailed route (`runs/fifth_routing.rst`, section 4), with runs 23
to 26 before run 27, and with runs 27 and 36 to 45 (and an ECO round on
run 43 that had been started) before run 46. The figures of those runs
below are the ones their records took while they ran; no database of
them remains. Run 46 rebuilt run 43 from the committed files with the
same figures to the digit.

The current partition is run 46 (`runs/eleventh_routing.rst`): run 43
(commit 6fa81e7's flow, `runs/tenth_routing.rst`) built again from
synthesis on an empty build folder, which gave every figure of run 43
to the digit, through the detailed route and the final stage, with no
ECO round. Against run 27 it registers the lane selects and rotation
amounts once for each group of eight lanes, clones each clock gate of
more than 64 sinks beside its registers and pads no leaf after the
tree, and stands the SRAM rows one M4 track apart. Its tree has a mean
register insertion of 416.2 ps (run 27: 497.0 ps); global route read
setup +16.6 ps and hold +4.2 ps with no overflow; the detailed router
left 1 M6 marker after 8 passes (run 27: 16 M4 markers at the SRAM
seams); extracted it reads setup -42.4 ps (TNS -0.59 ns) and hold
-1.6 ps (TNS -2.5 ps). The worst path is skew: a lane-select copy below
a clone of the stream's clock gate launches at 427.8 ps, and a bank
register on the ungated register tree captures at 349.7 ps, the two
clock paths parting 77 ps from the port. Its outline is 48,372 um2.
Its sign-off run (partition sign-off run 9) ended in `SIGNOFF OPEN`
with 26 checks passed, DRC, LVS, equivalence, gate simulation,
electrical, the drop and the outline goal among them, and slack and
routing open on their pending rows (`runs/eleventh_routing.rst`,
section 5).

An ECO round on run 46 (clock pads, hold and slew passes) took TNS from
-0.59 to -0.10 ns before routing but not the worst path, whose leaf the
pass leaves unpadded for its other registers; its detailed route with
only the touched nets unrouted read 1,378,056 violations in the first
pass and was stopped, so a round still reroutes every net (about the
detailed route's 1 h 43 min). Stitching the scan chains by clock leaf
after the tree (runs 44 and a trial with a higher wire cost) cuts the
tree's hold buffers from 8,947 to 1,639 or 1,745, but the chains' extra
wire makes the global router detour nets into the SRAMs' pin edges: a
clock net feeding two SRAMs' clock buffers (283 um against 97 um, hold
-78.4 ps) or a write-data net (setup -294.1 ps). The order is out of
the flow until it keeps out of those channels (`runs/eleventh_routing.rst`,
section 2).

Run 27 (commit 7e39a6c, `runs/sixth_routing.rst`), the partition before
it, was routed to GDS from synthesis. It differs from run 23 in its clock:
after the tree every register leaf that arrives early is padded up to
the 90th percentile of the leaves' mean arrivals (1,439 pads), chosen
from trial trees on its placement (`scripts/clock_probe.tcl`), and at
global route every leaf is padded to the mean again on the routed clock
(146 pads). Global route had no overflow and read setup -23.4 ps (TNS
-0.39 ns) and hold -0.2 ps; the detailed router left 16 M4 markers
after 8 passes, each between an SRAM and a net on its read-data pins.
Once extracted it reads setup -70.1 ps (TNS -40.0 ns) and hold
-11.2 ps at 4 endpoints. The worst path's launch and capture clocks
part at the root, so the SDC's 5% derate takes about a tenth of the
insertion delay (some 45 ps of 465) from it: it launches at 467.0 ps
(late) and is captured at 398.8 ps (early) by a leaf whose late
arrival is 452.4 ps (`runs/seventh_routing.rst`, section 4; an earlier
record had read the 398.8 ps as a leaf made early by extraction). Its
sign-off run 7 ended in `SIGNOFF OPEN` with 24 checks passed and
routing, slack and electrical open, each on its pending row.

Run 30, an ECO round on run 27's routed database
(`runs/seventh_routing.rst`, section 5; `runs/eighth_routing.rst`,
section 1), padded the register leaves and clock gates that capture
setup misses from their extracted slack (`flow/skew_pass.tcl`: 262
pads on 196 leaves and gates, setup -70.1 to -46.2 ps and TNS -40.0 to
-6.9 ns before hold repair), put 972 hold buffers and 64 slew cells,
and routed every net again (16 markers after 8 passes, 1 h 43 min).
Extracted it read setup -307.0 ps, hold -72.1 ps and slew up to
1.68 ns: the round's incremental global route had ended congested and
the detailed router followed its detours around the SRAMs (420 um of
wire on a net of 71 um half perimeter). It is not taken; run 27 stays
the partition on record. The round now routes the whole partition
globally once the wiring is removed; a trial of it (run 32) ended with
no overflow at setup -73.4 ps (TNS -0.33 ns) and hold -9.3 ps on the
router's parasitics, and its detailed route is still to be run.

The top is run 36 (commit 624917c, `runs/ninth_routing.rst`, sections
1 and 2), built from its tree on run 27's routed views, with the supply
design of run 29 (commits 87af394 and 066b89a,
`runs/seventh_routing.rst`): the partition's abstract writes each M6
supply stripe as segments, each bump feeds the M9 straps under its
16 um pad, M8 and M9 straps are 2 um wide at twice the density, and
the register files at the west edge have M5 and M7 straps of their
own. At global route it takes a 35 ps hold margin on input-port paths
and 30 ps on paths from the partitions' outputs and into macro pins,
repairs slew to 60% of the limit, buffers clock wires past 60 um and
keeps leaf pads out of the framer bands. The detailed router left 4
markers after 10 passes; extracted, the top reads setup +10.1 ps and
hold +5.6 ps, with no slew violator. Its sign-off run (top sign-off
run on run 36, `runs/ninth_routing.rst`, section 2) ended in
`SIGNOFF FAIL` with 25 checks passed, DRC, LVS, the drop (0.80% on
VDD, 1.04% on VSS against 1.5%, with the partitions at their 206.5 mW),
electrical and clocks among them; it failed only on pending rows under
which nothing fails any more (hold and clock slew, now removed) and on
the routing rows (3 M6 shorts and 1 M6 spacing marker, rows written
again). Routing and the partition's level remain.

Run 47 (`runs/eleventh_routing.rst`, section 7) is the top built from
synthesis on run 46's routed views, with the band guide edit and the
reset ports' flow constraints corrected (commits 2793914 and 3646111):
no overflow at global route (+24.6 ps, hold +9.6 ps), 1 marker after 10
detailed passes (M5 spacing at the `scan_out[3]` pin on the south
edge, none in a band; `band_free.py` passes with 1,625 of 1,625 tracks
free), and extracted setup +26.8 ps and hold -1.4 ps (TNS -1.6 ps,
inside the output stage). Its sign-off run (top sign-off run on run 47,
section 9) ended in `SIGNOFF FAIL` with 26 checks passed, DRC, LVS, the
drop, electrical, clocks and the 254,000 um2 outline goal (250,690 um2)
among them; it failed on that hold miss, the M5 marker and two stale
run-36 routing rows, and the partition's level is open. Flat timing of
run 47 with run 46 reads hold -24.0 ps (fast) and -42.6 ps (slow) in
the functional mode at the partitions' outputs into the spine
registers, which the views hide, and passes in shift (section 8).

Run 45 (`runs/tenth_routing.rst`, section 3) is the top from run 36's
tree with the global route's guides moved out of the framer bands
wherever they changed layer through M6 inside one: the detailed router
left no marker after 10 passes, and extracted it reads setup +9.6 ps
and hold +5.6 ps. The project's own check `scripts/band_free.py` finds
all 1,625 M6 tracks of the 13 bands free across the whole die on its
DEF (run 36's fails on the three shorts). It is built on run 27's
views and has no sign-off run.

![Routed top](runs/fec_decoder_routed.png)

The routed top above (run 47, macros in blue, M6 bands in yellow): the four partitions from west to east,
the ingress and receive FIFO at the west edge, the output stage at the
east edge, the counters and the clock trunk along the south edge;
signal and clock wiring only.

Earlier layouts: run 31 of the top, without run 35's changes, read
hold -4.6 ps extracted and clock slew of 68.8 ps at sign-off
(`runs/eighth_routing.rst`, section 6). Run 29 of the top, on the same views without run
31's changes, read hold -14.8 ps extracted, and its sign-off run
read slew over the limit at 3 pins and clock slew of 61.4 ps
(`runs/seventh_routing.rst`, section 6). Run 28 of the top, on run 27's views with the old
supply design, read setup +3.4 ps and hold -12.5 ps extracted with 6
markers, and its first full sign-off run ended in `SIGNOFF FAIL` with
21 checks passed (IR drop 7.78%, `runs/sixth_routing.rst`, section 7).
Run 14 of the partition (`runs/fourth_routing.rst`)
read -27.9 ps and -15.4 ps extracted, and its fourth sign-off run ended
in `SIGNOFF OPEN` with 22 checks passed. Run 12 of the top, built with
the partition's views from after its tree, read -109.1 ps and
-26.9 ps with 3 M6 shorts. The top's first full sign-off run was
stopped by a memory guard beside the partition's detailed route,
after 11 checks had passed; it has no verdict. Trials of the top to
global route on run 14's views (runs 20 and 21) and flat timing of run
12's top with run 14's partition are in `runs/fifth_routing.rst`.

The RTL was frozen at commit 7f44ad2 and changed once since, with its
reason from sign-off's worst path on run 27: commit 3a828d5 registers
the lane selects and rotation amounts once for each group of eight
lanes, with no change of function (benches, coverage, mutants and
equivalence pass). A later RTL change needs a reason from a report, a
review or a failing test.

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
| Partition setup slack at SS, global route, propagated clocks | 0 | +16.6 ps (TNS 0; run 27: -23.4 ps) | run 46 (= run 43), `5_1_route`, commit 996809f |
| Partition hold slack at FF, global route | 0 | +4.2 ps (after one hold pass of 1,186 buffers) | run 46 (= run 43), `5_1_route` |
| Partition setup and hold, routed and extracted | 0 | setup -42.4 ps (TNS -0.59 ns, 97 endpoints), hold -1.6 ps (TNS -2.5 ps, 2 endpoints), no ECO round (run 27: -70.1 ps, TNS -40.0 ns, hold -11.2 ps) | run 46 (= run 43), `6_final`, commit 13d77eb; partition sign-off run 9 agrees |
| Partition detailed-route markers | 0 | 1 (M6 spacing to a framer band's blockage; run 27's 16 M4 seam markers gone) | run 46 (= run 43), `5_2_route` |
| Partition IR drop | at most 0.5% | passes | partition sign-off run 9, run 46 (0.37% in run 5, run 23) |
| Partition power | report | 204.09 mW (run 27: 206.49 mW) | partition sign-off run 9, run 46 |
| Partition free M6 tracks | at least a third | 34.2% (1,654 of 4,834) in 13 bands | run 27 views, `make own-m6-free` |
| Partition cells | about 26,000 | 65,356 at synthesis (with 224 lane-select and rotation copies), 74,995 after the tree with 8,947 hold buffers and no clock pads, 76,586 routed | run 46 (= run 43; run 27: 80,912 routed) |
| Partition outline | at most 49,000 um2 | 48,372 um2 (156.06 by 309.96 um) | run 46; partition sign-off run 9 (goal passes) |
| Partition after the tree, propagated clocks | 0 | setup -15.5 ps (TNS -0.05 ns), hold +9.1 ps; mean register insertion 416.2 ps (run 27: 497.0 ps) | run 46 (= run 43), `4_cts`, commit 996809f |
| Top's own cells | about 14,000 | 12,176 placed, 16,483 after the tree (3,120 hold buffers), 18,023 routed | run 9, commit 9e7bc1d; run 12 |
| Top setup slack, placed with partition views, ideal clocks | 0 | +119.3 ps (TNS 0) | run 9, commit e332589 |
| Top setup and hold after the tree, placement parasitics | 0 | setup +47.1 ps, hold +9.9 ps | run 9, `4_cts` |
| Top setup and hold at global route | 0 | setup +24.6 ps (TNS 0), hold +9.6 ps (input-port paths +35 ps, block and macro paths +30 ps), no overflow, on run 46's routed views | run 47, `5_1_route`, commit 3646111 |
| Top setup and hold, routed and extracted, on the routed partition's views | 0 | setup +26.8 ps (TNS 0), hold -1.4 ps (TNS -1.6 ps, 2 endpoints in the output stage); sign-off reads setup +28.8 ps, hold -1.4 ps in both modes at FF | run 47, `6_final`, commit 3646111; top sign-off run on run 47 |
| Top clock slew | at most 60 ps | no miss (run 31: 68.8 ps at 9 pins) | top sign-off run on run 47 (clocks passes) |
| Top detailed-route markers | 0 | 1 (M5 spacing at the `scan_out[3]` pin on the south edge; none in a band, `band_free.py` passes with 1,625 of 1,625 band tracks free); run 45: 0; run 36: 3 M6 shorts in framer bands and 1 M6 spacing marker | run 47, `5_2_route`, commit 3646111 |
| Top static IR drop | at most 1.5% (the top's share of 2%) | passes (run 36: VDD 0.80%, VSS 1.04%, each partition at 206.5 mW) | top sign-off run on run 47 |
| Top power | report | 845.47 mW with the four partitions (run 36: 855.1 mW) | top sign-off run on run 47 |
| Top outline | at most 254,000 um2 | 250,690 um2 | top sign-off run on run 47 (goal passes) |
| Flat timing, top with four routed partitions | 0 | func: hold -24.0 ps at FF and -42.6 ps at SS (partition outputs into the spine registers, which the views hide), setup -42.4 ps at SS (the partition's own miss), +146.8 ps at FF; shift passes (hold +4.4 ps FF, +19.8 ps SS) (run 28 with run 27: setup -70.1 ps at SS, hold -26.1 and -20.5 ps at FF) | `scripts/flat_timing.py`, run 47 with run 46 (`runs/eleventh_routing.rst`, section 8) |
| SLVT share | at most 25% | partition 3.0% routed; top 0.4% after the tree | run 27 `6_final.v`, `make own-slvt-share`; run 9 `4_cts` |
| Macros | 82 | 20 per partition, 2 at the top | RTL |
| Partition DRC and LVS | sign-off | both pass (LVS traces metal only, the kit has no deck) | partition sign-off run 9, run 46 |
| Top DRC, LVS, IR drop, power, sign-off timing | sign-off | run on run 47: `SIGNOFF FAIL`, 26 checks passed, DRC, LVS, IR drop, electrical, clocks, crossings and goals among them; slack fails on hold -1.4 ps, routing on 1 M5 marker and on two run-36 rows (removed since); the partition's level open | top sign-off run on run 47 (`runs/eleventh_routing.rst`, section 9) |

The partition is well over its estimate of 26,000 cells with
ROOT_ENGINES = 1, the smallest setting. The syndrome bank alone takes
about 30,700 cells (64 accumulators of 31 bits with direct evaluation of four
positions and a patch each cycle), against the plan's 12,000. The count
is within the 78,000 that the size check allows (1.5 times the locked
52,000). Nothing was padded or cut.

## Open items

The partition's ninth sign-off run (`runs/eleventh_routing.rst`,
section 5, run 46) ended in `SIGNOFF OPEN` with 26 checks passed:
slack and routing are open on their pending rows. The top's sign-off run
on run 36 (`runs/ninth_routing.rst`, section 2) ended in
`SIGNOFF FAIL` with 25 checks passed, DRC, LVS, the drop, electrical
and clocks among them. The top's sign-off run on run 47
(`runs/eleventh_routing.rst`, section 9) ended in `SIGNOFF FAIL` with
26 checks passed: slack failed on a hold miss of 1.4 ps, routing on one
M5 marker and on two rows of run 36 under which nothing fails any more
(removed); both misses are now on pending rows, and the partition's
level is open. Known misses and weaknesses, each with its figure:

* Partition setup: -42.4 ps extracted (TNS -0.59 ns, run 46 = run 43,
  no ECO round; run 27: -70.1 ps, TNS -40.0 ns). The worst path runs
  from a lane-select copy below a clone of the stream's clock gate
  (launch 427.8 ps) into a bank register on the ungated register tree
  (capture 349.7 ps). Extracted register clock arrivals lie 33 ps
  before the placement estimate on average, and 0.6 to 69.3 ps from one
  register to the next, so the tree balanced on estimates is not
  balanced once routed. The ECO round's clock pads leave this leaf
  unpadded for its other registers (TNS to -0.10 ns before routing);
  the round's reroute of every net takes about as long as the detailed
  route, and with only the touched nets unrouted the router read
  1,378,056 violations (run 46's round, stopped).
* Partition hold: -1.6 ps at the fast corner (TNS -2.5 ps, run 46),
  into the stream's stage-2 word registers.
* Partition routing: 1 M6 spacing marker between `ring/macro_read[383]`
  and a framer band's blockage, 0.19 um inside the band's edge (runs 43
  and 46); the band guide edit that cleared the top's finds no in-band
  guide in the partition, so this one lies in a gcell row across the
  band's edge and is not read down. The ECO round now reroutes the nets
  named in the router's marker report.
* Partition scan order: stitching the chains by clock leaf after the
  tree cuts the tree's hold buffers from 8,947 to 1,639, but the chains'
  extra wire makes the global router detour clock and data nets at the
  SRAMs' pin edges (run 44 read down, and a trial at a higher wire
  cost); it is out of the flow.
* Partition stages: run 46 ran with the flow constraints of commit
  4e2ba71; commit 3646111 changed the reset ports' input delays after
  it, so its stages are stale against the current flow by their stamps
  and the next partition run rebuilds them.
* Top: run 47 is built on run 46's views. Its extracted hold misses by
  1.4 ps at 2 endpoints inside the output stage
  (`u_output/out_data[35]` into a scan input of `u_output/queue[2][35]`,
  both modes at the fast corner), and its detailed route left 1 M5
  spacing marker at the `scan_out[3]` pin on the south edge; both are
  on pending rows (top sign-off run on run 47).
* Routing the top's clock nets on M4 to M6 instead of M4 to M7 (run 42)
  left 2 of the shorts and lost setup (-27.4 ps) and hold (-15.6 ps);
  it is not taken.
* Flat timing of run 47's top with run 46's partition fails in the
  functional mode: hold -24.0 ps at the fast corner and -42.6 ps at the
  slow one, on the partitions' output paths into the spine registers,
  which the top's view-based timing and its sign-off meet; setup
  -42.4 ps at the slow corner is the partition's own miss. Shift passes
  at both corners. The views hide about 25 ps (fast) and 40 ps (slow) on
  those paths (run 28 with run 27: -26.1 ps at the fast corner); the
  cause is not read down, and the top's block hold margin is to cover
  it in the next top run.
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
files), `make handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC and the
top's pin list in `build/handoff/`, each view read back by OpenROAD or
KLayout, and a manifest of checksums, runs and read-back results, with
the runs labelled by `RUN=36` or by `RUN_fec_iteration=27
RUN_fec_decoder=36`), `make own-checks` and `make own-faults` (the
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
