.. ------------------------------------------------------------------
.. second_routing.rst  second routing pass of both levels
.. ------------------------------------------------------------------

=================================
Second routing pass of both levels
=================================

1. Runs
=======

Run 8 took the partition from run 7's tree (``4_cts``, commit c94744b)
through global routing, detailed routing, extraction and GDS, with the
flow of commit f68e303. Run 9 re-placed the top on run 7's partition
views, and built its tree, global route and detailed route with the
flow of commit b4690a8. The partition ran on eight threads and the top
on six, side by side. Trials that decided a setting ran in scratch
sessions on the same databases and are named where they are used.

2. Partition, global route
==========================

Run 7's global route at the platform's adjustments (0.25, 0.45 on M2)
was still in its extra passes after 26 minutes. The first route, before
any extra pass, was read at four sets of adjustments on run 7's tree:

.. code-block:: text

   Adjustment                      M2      M3      M4      M5     M6    Total overflow
   0.25, M2 0.45                 1073    3222    6591     766    314    11,966
   0.15, M2 0.30                 1241    1497    4123     336     66     7,263
   0.20, M2 0.45                  646    2776    4400     471    184     8,477
   0.20, M2 0.45, M6 0.10         647    2235    2950     380     68     6,280

The congestion report puts the overflow where the channels between
the two SRAMs of each pair meet the logic: x from 20 to 40 um and from
100 to 140 um, y from 160 to 260 um, 4,415 of it on edges with no
capacity at all. Over an SRAM only M5 and M6 are free, and M6 is the
only horizontal layer there, so its adjustment was lowered to 0.10; M2
keeps 0.45 against the end-of-line rule that dominated run 5's
detailed route. The values stand in the settings' Congestion section,
which global placement does not read, so the placement of run 7 stood.

With 20 extra passes the route ended with no overflow in 21 minutes:

.. code-block:: text

   Total          4408177       1429921           32.44%             0 /  0 /  0
   Route: before repair, setup WNS -113.2 ps, TNS -28412.6 ps (slow), hold WNS -5.9 ps (fast)
   Timing: setup WNS -76.3 ps, TNS -9674.4 ps (slow), hold WNS -8.6 ps (fast)

Hold is not repaired at this stage in the partition (the tree stage
repaired it to +9.3 ps on placement parasitics).

3. Partition, detailed route
============================

The first pass took 50 minutes and 28 GB on eight threads, and left
23,799 violations against run 5's 28,957, most of them still
end-of-line keep-out on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    312      0    515      0    212      0
   EOL                  0   1086      0    359      0    180      0     45      0      2
   Metal Spacing      140    452      0   1947      0    414      0    282      0    162
   Recheck             12   2616      0   1827      0    692      0    327      0     76
   Short                0   1216     68    720     21    456     64    595     31    246
   eolKeepOut           0   6519      0   1139      0    814      0    237      0     15
   Total wire length = 828306 um.

The later passes went as below (eight threads, one run; the pass
times include the other runs on the machine):

.. code-block:: text

   Pass   Minutes   Violations
   0      50        23,799
   1      80         4,838
   2      54         4,020
   3      28           115
   4       5            32
   5+      2.5 to 4     16 (unchanged from pass 5 to pass 25)

The router skips some of the later passes. It was in pass 26 of at most
64 at 12:00, four hours and 52 minutes after it started, and in pass 50
at 13:30, with the same 16 violations; it writes no database and no
violation report before it ends, so their places are not known yet.

4. Top, clock tree
==================

Run 9 first built the top's tree with the tree builder's H-tree, as in
run 6, and read it three ways:

- On placement parasitics the leaves' mean arrivals ran from 632 to
  1,285 ps (slow corner). Leaf padding (``flow/clock_balance.tcl``:
  buffers between an early leaf's driver and its sinks, one a round, up
  to the 95th percentile of the leaves' means, and each partition's
  clock pin to that target less 425 ps, the latency of the partition's
  port registers measured on run 7's tree) brought them to 1,250 to
  1,340 ps with 408 buffers. After the tree setup read -49.2 ps (TNS
  -3.8 ns) with 7,669 hold buffers, against -71.9 ps and 8,944 without
  padding.
- On global-route parasitics the same tree read 1,074 to 1,855 ps at
  the registers: the west zone and the first channel 400 ps later than
  the middle. The H-tree's trunk segments to the west carried 71 fF
  and took 175 to 227 ps each, against 28 fF and 55 ps on placement
  parasitics: their routes were 2.5 times their placed length.
- The cause: the top blocks its M6 bands over the row of partitions
  for the framer buses, and the partitions' abstract blocks M1 to M6
  elsewhere, so no horizontal wire of the top crosses a partition. The
  tree builder draws its segments straight across them anyway. (The
  partition's early abstract was also bloated on M6 in its bands;
  ``flow/views.tcl`` now opens them as the routed abstract does, which
  does not change the top's routing, since the top blocks the same
  bands.)

The top's tree therefore got its own trunk along the south edge
(``flow/clock_trunk.tcl``), where the counters' zone leaves room: from
the port to the middle of the south edge, one branch to a buffer at
each partition's clock pin, and one through a chain of ten BUFx12 (for
the partitions' latency) to nine taps at the west and east zones, the
three channels and under each partition. Each register and clock gate
hangs on the tap nearest in x; the tree builder builds only the tap
nets, the gated nets and rx_clk, and the leaf padding trims the rest.
In the first trial the tree builder moved the tap buffers to their
sinks' centre, up to 176 um into the zones and channels, and at global
route one trunk net then crossed partition 3 (273 overflow, all on
that net). The trunk's buffers are now legalized once and held
(FIRM):

.. code-block:: text

   Clock: trunk of 33 buffers, 9 taps, 4 block pins, 1578 register pins, 22 gated nets
   Clock: core_clk leaves 253, means 855.8 to 1060.7 ps, target 1046.8 ps
   Clock: 573 leaf pads in 7 rounds
   Clock: core_clk leaves 253, means 1037.0 to 1072.8 ps, target 1061.9 ps
   Clock: 1270 scan hold buffers on 1174 scan inputs
   Clock: 4 cells added by setup repair, 3120 hold buffers
   Clock: 16483 cells, 62 SLVT (0.4%)
   Timing: setup WNS 47.1 ps, TNS 0.0 ps (slow), hold WNS 9.9 ps (fast)

Against the H-tree with padding (setup -49.2 ps, 7,669 hold buffers,
21,181 cells), the trunk takes 4,549 fewer hold buffers.

5. Top, placement and global route
==================================

The top's register stage on the read responses sat beside the output
stage in the H-tree trial, and the crossing from the configuration
handler, 660 um in one cycle, read -599 ps at the first global route.
The stage is now fenced to the middle of the south edge (zone
``middle``, 60 um wide, 59 cells), so that each half of the crossing
takes one cycle. Placed, the top read +119.3 ps with ideal clocks
(12,176 cells).

At global route the resizer routes the nets it creates whenever it reads
global-route parasitics, and stopped twice on a buffer that
``repair_design`` had put over a partition (GRT-0183, heap underflow,
on nets ``net12051`` and ``net11178``). At the top the repairs of that
stage now run on placement parasitics, and the top is routed again after
legalization.

With the held trunk the top's global route read:

.. code-block:: text

   Route: before repair, setup WNS -48.8 ps, TNS -368.6 ps (slow), hold WNS -2.2 ps (fast)
   Route: 1538 hold buffers at global route
   Timing: setup WNS -68.9 ps, TNS -1316.2 ps (slow), hold WNS -12.3 ps (fast)

The repairs on placement parasitics left both setup and hold worse on
global-route parasitics than before them: placement parasitics do not
see the routes round the partitions. The routed overflow is 273, all on
one net, ``net1724``, which takes ``reset_iteration_n[2]`` from a
buffer in the third channel to its register in the second, across
partition 2 where the top has no horizontal track. With the trunk whose
taps the tree builder had moved, the same stage read -190.9 ps (TNS
-3.8 ns) and -10.2 ps before repair; with the tree builder's H-tree,
-599.1 ps (TNS -149.9 ns) and -495.7 ps.

Before repair the worst setup paths were the core reset's synchronizer
to the staged reset of the output stage (-48.8 ps) and ``staged_valid``
in the middle zone to the clock-gate enables of the output stage's
response queue (-27.8 ps). After the repairs the worst were the
counters' accumulation of uncorrectable counts (``held_uncorrectable``
to ``count``, -68.9 ps), and the worst hold path ``held_valid`` to
``held_uncorrectable`` in the counters (-12.3 ps).

The top's detailed route was started once the partition's had passed
its first two passes (a first attempt beside it was stopped, since both
together came near the machine's 47 GB), on six threads, and peaked at
10.7 GB:

.. code-block:: text

   Pass   Minutes   Violations
   0      38        6,183
   1      45        1,417
   2      21        1,048
   3      15          196

It was in its fifth pass with 137 violations at 12:00, and from 11
violations on, in pass 9, each pass took 10 to 12 minutes.

6. Not run
==========

Sign-off on the final layouts, the own checks on them and the scan
shift simulation of the routed databases had not run at the time of
writing.
