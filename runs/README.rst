.. ------------------------------------------------------------------
.. README.rst  implementation runs of the partition and the top
.. ------------------------------------------------------------------

======================
Implementation runs
======================

1. Runs
=======

Each row is one run of the flow that ``make iteration`` and
``make decoder`` drive. The commit is the last one at the time of the
run, whose RTL the run read.
Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
one (FF), with the SDC's derates and clock gates and scan flops in
place. Placement rows have ideal clocks; the tree and global-route rows
have propagated clocks on placement and global-route parasitics, and
final rows on extracted parasitics, read in the flow's own sessions.
An eco row is the ECO round's state after its clock pads, on the
extracted parasitics with the new cells unrouted; the groute rows of
runs 32 and 33 are the round's whole-design global route, stopped
there. Figures that rest on the typical-only SRAM views are estimates, and n/m marks a figure that the stage does not
measure.

The table below lists the runs.

==== ======== ============== ========= ======== ========== ========= ======== ===== ========== =============================
Run  Commit   Level          Stage     WNS ps   TNS ps     Hold ps   Overflow DRC   Area um2   Record
==== ======== ============== ========= ======== ========== ========= ======== ===== ========== =============================
1    17b59f8  fec_iteration  synthesis n/m      n/m        n/m       n/m      n/m   25,249     first_synthesis.rst
1    17b59f8  fec_decoder    synthesis n/m      n/m        n/m       n/m      n/m   2,216      first_synthesis.rst
2    f11cc15  fec_iteration  global    n/m      n/m        n/m       n/m      n/m   24,056     global_placement_time.rst
3    a44463f  fec_iteration  placement -24.8    -5,109     -6.7      n/m      n/m   24,015     first_placement.rst
4    9d85147  fec_iteration  placement +1.1     0          -4.4      n/m      n/m   23,809     first_placement.rst
4    9d85147  fec_decoder    placement -588.1   -8,414     -7.2      n/m      n/m   195,518    first_top_placement.rst
5    0014725  fec_iteration  placement +16.7    0          -6.5      n/m      n/m   23,432     partition_clock_tree.rst
5    0014725  fec_iteration  tree      -70.9    -1,195     -95.7     n/m      n/m   n/m        partition_clock_tree.rst
5    0014725  fec_iteration  groute    -31.3    -87        -123.6    0        n/m   n/m        first_routing.rst
6    0014725  fec_decoder    placement +1.1     0          -6.9      n/m      n/m   195,478    first_routing.rst
6    0014725  fec_decoder    tree      -204.9   -35,578    +10.0     n/m      n/m   n/m        first_routing.rst
7    c94744b  fec_iteration  placement +9.0     0          -7.7      n/m      n/m   23,464     partition_clock_tree.rst
7    c94744b  fec_iteration  tree      -128.5   -32,615    +9.3      n/m      n/m   n/m        partition_clock_tree.rst
8    f68e303  fec_iteration  groute    -76.3    -9,674     -8.6      0        n/m   n/m        second_routing.rst
9    e332589  fec_decoder    placement +119.3   0          -7.0      n/m      n/m   195,440    second_routing.rst
9    9e7bc1d  fec_decoder    tree      +47.1    0          +9.9      n/m      n/m   n/m        second_routing.rst
9    9e7bc1d  fec_decoder    groute    -68.9    -1,316     -12.3     273      n/m   n/m        second_routing.rst
10   c5c73d2  fec_iteration  droute    n/m      n/m        n/m       n/m      16    n/m        third_routing.rst
10   9967edb  fec_iteration  final     -105.4   -39,380    -15.3     n/m      16    24,639     third_routing.rst
11   c5c73d2  fec_decoder    droute    n/m      n/m        n/m       n/m      3     n/m        third_routing.rst
12   bec2ee1  fec_decoder    droute    n/m      n/m        n/m       n/m      3     n/m        third_routing.rst
12   4311d1e  fec_decoder    final     -109.1   -4,959     -26.9     n/m      3     n/m        third_routing.rst
13   aca6458  fec_iteration  placement +17.3     0          +10.9     n/m      n/m   n/m        third_routing.rst
13   aca6458  fec_iteration  tree      -70.0    -3,087     +9.4      n/m      n/m   n/m        third_routing.rst
13   aca6458  fec_iteration  groute    -18.4    -144       -9.4      0        n/m   n/m        third_routing.rst
14   aca6458  fec_iteration  droute    n/m      n/m        n/m       n/m      16    n/m        fourth_routing.rst
14   87a618f  fec_iteration  final     -27.9    -3,143     -15.4     n/m      16    24,581     fourth_routing.rst
15   5ae30e3  fec_decoder    placement +106.2   0          +12.4     n/m      n/m   195,448    fourth_routing.rst
15   5ae30e3  fec_decoder    tree      +42.0    0          +9.9      n/m      n/m   n/m        fourth_routing.rst
15   5ae30e3  fec_decoder    groute    -72.7    -561       -17.2     0        n/m   n/m        fourth_routing.rst
16   87a618f  fec_decoder    groute    -72.0    -547       -17.2     0        n/m   n/m        fourth_routing.rst
17   87a618f  fec_decoder    groute    -72.1    -542       -16.9     0        n/m   n/m        fourth_routing.rst
18   87a618f  fec_decoder    tree      +43.2    0          +10.0     n/m      n/m   n/m        fourth_routing.rst
18   87a618f  fec_decoder    groute    -86.2    -1,417     -16.5     0        n/m   n/m        fourth_routing.rst
19   854ab5b  fec_iteration  placement +31.8    0          +10.9     n/m      n/m   n/m        fourth_routing.rst
19   854ab5b  fec_iteration  tree      -25.8    -2,705     +9.6      n/m      n/m   n/m        fourth_routing.rst
19   66582e4  fec_iteration  groute    +10.1    0          -10.3     0        n/m   n/m        fifth_routing.rst
20   dbb92a0  fec_decoder    placement +48.5    0          n/m       n/m      n/m   n/m        fifth_routing.rst
20   dbb92a0  fec_decoder    tree      -65.2    -65        +9.2      n/m      n/m   n/m        fifth_routing.rst
20   dbb92a0  fec_decoder    groute    -62.6    -63        +10.0     287      n/m   n/m        fifth_routing.rst
21   dbb92a0  fec_decoder    placement +109.9   0          +12.3     n/m      n/m   195,551    fifth_routing.rst
21   dbb92a0  fec_decoder    tree      -66.5    -67        +9.1      n/m      n/m   n/m        fifth_routing.rst
21   dbb92a0  fec_decoder    groute    -65.5    -66        +9.9      0        n/m   n/m        fifth_routing.rst
23   347e8e1  fec_iteration  placement +29.4    0          +10.9     n/m      n/m   23,546     fifth_routing.rst
23   347e8e1  fec_iteration  tree      -40.1    -8,811     +8.9      n/m      n/m   n/m        fifth_routing.rst
23   347e8e1  fec_iteration  groute    -15.9    -563       -18.9     0        n/m   n/m        fifth_routing.rst
23   347e8e1  fec_iteration  droute    n/m      n/m        n/m       n/m      17    n/m        fifth_routing.rst
23   347e8e1  fec_iteration  final     -82.9    -50,276    -14.1     n/m      17    24,750     fifth_routing.rst
24   66582e4  fec_iteration  placement +31.8    0          +10.9     n/m      n/m   n/m        fifth_routing.rst
24   66582e4  fec_iteration  tree      -25.8    -2,705     +9.6      n/m      n/m   n/m        fifth_routing.rst
24   66582e4  fec_iteration  groute    +10.1    0          -10.3     0        n/m   n/m        fifth_routing.rst
26   74c5d06  fec_decoder    placement +123.0   0          +12.3     n/m      n/m   n/m        fifth_routing.rst
26   74c5d06  fec_decoder    tree      +51.6    0          +9.1      n/m      n/m   n/m        fifth_routing.rst
26   74c5d06  fec_decoder    groute    +42.3    0          +4.4      0        n/m   n/m        fifth_routing.rst
26   bbeb894  fec_decoder    droute    n/m      n/m        n/m       n/m      7     n/m        fifth_routing.rst
26   bbeb894  fec_decoder    final     +64.1    0          -28.2     n/m      7     n/m        fifth_routing.rst
27   7e39a6c  fec_iteration  placement +29.4    0          +10.9     n/m      n/m   n/m        sixth_routing.rst
27   7e39a6c  fec_iteration  tree      -58.7    -5,183     +9.0      n/m      n/m   n/m        sixth_routing.rst
27   d7caf4a  fec_iteration  groute    -23.4    -388       -0.2      0        n/m   n/m        sixth_routing.rst
27   d7caf4a  fec_iteration  droute    n/m      n/m        n/m       n/m      16    n/m        sixth_routing.rst
27   5b9d300  fec_iteration  final     -70.1    -39,980    -11.2     n/m      16    25,143     sixth_routing.rst
28   5b9d300  fec_decoder    placement +74.2    0          +12.3     n/m      n/m   n/m        sixth_routing.rst
28   5b9d300  fec_decoder    tree      +20.0    0          +9.6      n/m      n/m   n/m        sixth_routing.rst
28   5b9d300  fec_decoder    groute    +13.0    0          -14.3     0        n/m   n/m        sixth_routing.rst
28   5b9d300  fec_decoder    droute    n/m      n/m        n/m       n/m      6     n/m        sixth_routing.rst
28   64dacdb  fec_decoder    final     +3.4     0          -12.5     n/m      6     196,001    sixth_routing.rst
29   87af394  fec_decoder    placement +74.2    0          +12.3     n/m      n/m   n/m        seventh_routing.rst
29   87af394  fec_decoder    tree      +20.0    0          +9.6      n/m      n/m   n/m        seventh_routing.rst
29   87af394  fec_decoder    groute    +7.4     0          +10.0     0        n/m   n/m        seventh_routing.rst
29   87af394  fec_decoder    droute    n/m      n/m        n/m       n/m      3     n/m        seventh_routing.rst
29   87af394  fec_decoder    final     +10.0    0          -14.8     n/m      3     195,988    seventh_routing.rst
30   ded9f9b  fec_iteration  eco       -46.2    -6,898     -22.6     n/m      n/m   n/m        eighth_routing.rst
30   ded9f9b  fec_iteration  final     -307.0   -23,463    -72.1     n/m      16    n/m        eighth_routing.rst
31   74261a9  fec_decoder    tree      +16.1    0          +9.4      n/m      n/m   n/m        eighth_routing.rst
31   74261a9  fec_decoder    groute    +1.8     0          +10.0     0        n/m   n/m        eighth_routing.rst
31   74261a9  fec_decoder    droute    n/m      n/m        n/m       n/m      4     n/m        eighth_routing.rst
31   74261a9  fec_decoder    final     +12.0    0          -4.6      n/m      4     196,061    eighth_routing.rst
32   03b122a  fec_iteration  groute    -73.4    -328       -9.3      0        n/m   n/m        eighth_routing.rst
33   70f14b0  fec_iteration  groute    -50.8    -181       -9.4      0        n/m   n/m        eighth_routing.rst
34   e8535d4  fec_iteration  groute    -50.8    -181       -9.4      0        n/m   n/m        eighth_routing.rst
34   e8535d4  fec_iteration  final     -73.0    -9,336     -9.7      n/m      19    n/m        eighth_routing.rst
35   624917c  fec_decoder    tree      +21.0    0          +9.9      n/m      n/m   n/m        eighth_routing.rst
35   624917c  fec_decoder    groute    +17.4    0          +10.0     0        n/m   n/m        eighth_routing.rst
36   624917c  fec_decoder    tree      +21.0    0          +9.9      n/m      n/m   n/m        ninth_routing.rst
36   624917c  fec_decoder    groute    +17.4    0          +10.0     0        n/m   n/m        ninth_routing.rst
36   624917c  fec_decoder    droute    n/m      n/m        n/m       n/m      4     n/m        ninth_routing.rst
36   624917c  fec_decoder    final     +10.1    0          +5.6      n/m      4     196,099    ninth_routing.rst
37   31e32fd  fec_iteration  place     +24.2    0          +10.9     n/m      n/m   n/m        ninth_routing.rst
38   31e32fd  fec_iteration  place     +29.4    0          +10.9     n/m      n/m   n/m        ninth_routing.rst
39   31e32fd  fec_iteration  groute    -26.4    -255       +2.0      n/m      n/m   n/m        ninth_routing.rst
40   3105ba6  fec_iteration  place     +29.3    0          +11.1     n/m      n/m   n/m        ninth_routing.rst
41   3105ba6  fec_iteration  place     +18.6    0          +18.3     n/m      n/m   n/m        ninth_routing.rst
42   3105ba6  fec_decoder    groute    +16.3    0          +9.0      0        n/m   n/m        ninth_routing.rst
42   3105ba6  fec_decoder    droute    n/m      n/m        n/m       n/m      2     n/m        ninth_routing.rst
42   3105ba6  fec_decoder    final     -27.4    -27        -15.6     n/m      2     n/m        ninth_routing.rst
43   6fa81e7  fec_iteration  placement +34.4    0          +11.6     n/m      n/m   n/m        tenth_routing.rst
43   6fa81e7  fec_iteration  tree      -15.5    -46        +9.1      n/m      n/m   n/m        tenth_routing.rst
43   6fa81e7  fec_iteration  groute    +16.6    0          +4.2      0        n/m   n/m        tenth_routing.rst
44   6e96d5c  fec_iteration  tree      -15.3    -465       +8.6      n/m      n/m   n/m        tenth_routing.rst
45   8148ef4  fec_decoder    groute    +17.4    0          +10.0     0        n/m   n/m        tenth_routing.rst
45   8148ef4  fec_decoder    droute    n/m      n/m        n/m       n/m      0     n/m        tenth_routing.rst
45   8148ef4  fec_decoder    final     +9.6     0          +5.6      n/m      0     196,099    tenth_routing.rst
46   996809f  fec_iteration  placement +34.4    0          +11.6     n/m      n/m   n/m        eleventh_routing.rst
46   996809f  fec_iteration  tree      -15.5    -46        +9.1      n/m      n/m   n/m        eleventh_routing.rst
46   996809f  fec_iteration  groute    +16.6    0          +4.2      0        n/m   n/m        eleventh_routing.rst
46   996809f  fec_iteration  droute    n/m      n/m        n/m       n/m      1     n/m        eleventh_routing.rst
46   996809f  fec_iteration  eco       -42.4    -102       -5.8      n/m      1     n/m        eleventh_routing.rst
46   13d77eb  fec_iteration  final     -42.4    -590       -1.6      n/m      1     24,723     eleventh_routing.rst
47   3646111  fec_decoder    tree      +24.0    0          +9.7      n/m      n/m   n/m        eleventh_routing.rst
47   3646111  fec_decoder    groute    +24.6    0          +9.6      0        n/m   n/m        eleventh_routing.rst
47   3646111  fec_decoder    droute    n/m      n/m        n/m       n/m      1     n/m        eleventh_routing.rst
47   3646111  fec_decoder    final     +26.8    0          -1.4      n/m      1     196,957    eleventh_routing.rst
48   fdea387  fec_iteration  placement +30.7    0          +10.9     n/m      n/m   n/m        twelfth_routing.rst
48   fdea387  fec_iteration  tree      +30.1    0          +7.0      n/m      n/m   n/m        twelfth_routing.rst
48   fdea387  fec_iteration  groute    +38.4    0          +3.1      0        n/m   n/m        twelfth_routing.rst
48   fdea387  fec_iteration  droute    n/m      n/m        n/m       n/m      0     n/m        twelfth_routing.rst
48   fdea387  fec_iteration  final     -15.8    -18        -0.4      n/m      0     24,578     twelfth_routing.rst
49   fd79b37  fec_decoder    placement -115.4   -17,994    +12.2     n/m      n/m   n/m        twelfth_routing.rst
49   fd79b37  fec_decoder    tree      -110.6   -16,555    +9.6      n/m      n/m   n/m        twelfth_routing.rst
49   c3602d0  fec_decoder    groute    +19.2    0          +10.0     0        n/m   n/m        twelfth_routing.rst
49   c3602d0  fec_decoder    droute    n/m      n/m        n/m       n/m      0     n/m        twelfth_routing.rst
49   c3602d0  fec_decoder    final     -47.2    -727       +3.1      n/m      0     194,495    twelfth_routing.rst
50   c891197  fec_iteration  placement -2.2     -2         +11.0     n/m      n/m   n/m        thirteenth_routing.rst
50   c891197  fec_iteration  tree      -41.7    -7,265     +8.7      n/m      n/m   n/m        thirteenth_routing.rst
50   c891197  fec_iteration  groute    +16.2    0          +5.6      0        n/m   n/m        thirteenth_routing.rst
50   c891197  fec_iteration  droute    n/m      n/m        n/m       n/m      0     n/m        thirteenth_routing.rst
50   c891197  fec_iteration  final     -22.6    -622       -11.2     n/m      0     24,864     thirteenth_routing.rst
51   3c653fa  fec_decoder    placement -120.0   -18,499    +12.4     n/m      n/m   n/m        thirteenth_routing.rst
51   3c653fa  fec_decoder    tree      -116.0   -17,199    +10.0     n/m      n/m   n/m        thirteenth_routing.rst
51   3c653fa  fec_decoder    groute    +26.9    0          +9.7      n/m      n/m   n/m        thirteenth_routing.rst
51   3c653fa  fec_decoder    droute    n/m      n/m        n/m       n/m      0     n/m        thirteenth_routing.rst
51   3c653fa  fec_decoder    final     +37.7    0          +3.0      n/m      0     194,492    thirteenth_routing.rst
52   cb8b002  fec_decoder    placement -6.2     -61        +12.0     n/m      n/m   n/m        thirteenth_routing.rst
52   cb8b002  fec_decoder    tree      -0.8     -2         +9.7      n/m      n/m   n/m        thirteenth_routing.rst
52   cb8b002  fec_decoder    groute    +15.2    0          +9.4      0        n/m   n/m        thirteenth_routing.rst
52   cb8b002  fec_decoder    droute    n/m      n/m        n/m       n/m      13    n/m        thirteenth_routing.rst
52   cb8b002  fec_decoder    final     +47.9    0          +3.1      n/m      13    197,821    thirteenth_routing.rst
53   01fc1e0  fec_iteration  eco       -9.1     -74        -11.2     n/m      n/m   n/m        fourteenth_routing.rst
53   01fc1e0  fec_iteration  droute    n/m      n/m        n/m       n/m      0     n/m        fourteenth_routing.rst
53   01fc1e0  fec_iteration  final     -68.0    -1,159     -0.7      n/m      0     24,940     fourteenth_routing.rst
54   01fc1e0  fec_decoder    placement +4.2     0          +11.8     n/m      n/m   n/m        fourteenth_routing.rst
54   01fc1e0  fec_decoder    tree      +11.7    0          +9.6      n/m      n/m   n/m        fourteenth_routing.rst
54   01fc1e0  fec_decoder    groute    +9.3     0          +9.8      0        n/m   n/m        fourteenth_routing.rst
54   01fc1e0  fec_decoder    droute    n/m      n/m        n/m       n/m      0     n/m        fourteenth_routing.rst
54   01fc1e0  fec_decoder    final     +14.9    0          +2.9      n/m      0     197,867    fourteenth_routing.rst
55   8d10298  fec_iteration  eco       +10.5    0          -2.4      n/m      n/m   n/m        fifteenth_routing.rst
55   8d10298  fec_iteration  droute    n/m      n/m        n/m       n/m      0     n/m        fifteenth_routing.rst
55   8d10298  fec_iteration  final     +6.2     0          -0.8      n/m      0     24,867     fifteenth_routing.rst
56   ba1f5bb  fec_decoder    eco       +10.5    0          +2.9      n/m      n/m   n/m        fifteenth_routing.rst
56   ba1f5bb  fec_decoder    final     +13.8    0          +2.9      n/m      0     197,867    fifteenth_routing.rst
57   bbf19f0  fec_decoder    eco       +10.5    0          +2.9      n/m      n/m   n/m        fifteenth_routing.rst
57   bbf19f0  fec_decoder    final     +10.5    0          +2.9      n/m      0     197,867    fifteenth_routing.rst
==== ======== ============== ========= ======== ========== ========= ======== ===== ========== =============================

Area is cells, taps and macros. The partition's 20 macros take
14,045 um2 of it. The top's synthesized area leaves out its black-box
partitions, and its placed area counts them whole.
Run 4 was repeated three times on one netlist with three threads, and
gave the same figures each time. Run 10 continued run 8's global route
and gave the same detailed-route counts as run 8 at the same thread
count. Run 11 continued run 9's; its routed database was lost (the
record tells how), and run 12 repeated it on ten threads with the same counts. Run 13 is
the partition from synthesis on the branch ``synth-array-names``.
Run 14 continued run 13's global route. Runs 15 to 18 are trials of
the top to global route on run 10's routed views, in
``build/toptrial`` and ``build/toptrial2``; runs 17 and 18 carried
uncommitted changes on their commit. Run 19 is the partition from
synthesis on the branch ``partition-grid``. Runs 20 and 21 are trials
of the top to global route on run 14's routed views, in
``build/toptrial3``, with the flow of commit dbb92a0 before it was
committed (run 20 without the reset registers' fence); run 20's
overflow is from its first route. The build folder of runs 12 to 22
was lost with the machine (``fifth_routing.rst``, section 4); run 19's
global-route row is read from its log while it ran. Run 23 is the
partition from synthesis on commit 347e8e1 (the branch
``partition-next``, fast-forwarded into the main line), and run 24
repeats run 19 on commit 66582e4 through global route, beside it; run
24 gave run 19's figures at every stage. Run 26 is the top from
synthesis on run 23's routed views. Run 27 is the partition from
synthesis with its leaves padded after the tree, and run 28 the top
on run 27's routed views; the build folder of runs 23 to 26 was lost
before they were made.
Run 36 is the top from its tree on run 27's routed views. Runs 37, 38,
40 and 41 are trials of the partition's global placement on run 27's scanned
floorplan, each with one change that the commit does not carry (the
record names it), followed by the placement stage as committed; run
39 is a trial of the global route alone on run 27's global-route
database, with an option of the router that the commit does not use.
Their folders are under the cache, outside the build folder. Run 42
is the top from run 36's tree with its clock nets routed on M4 to M6,
a setting that the commit does not carry; its files are under the
cache, and run 36's are back in the build folder.
Run 43 is the partition from synthesis with the lane-select copies,
cloned clock gates and spaced SRAM rows; its detailed route and final
stage ran in a folder of their own under the cache, with the ECO
round left out. Run 44 is run 43's placement with the chains stitched
again by leaf after the tree; its global route was stopped after an
hour in the setup repair. Run 45 is the top from run 36's tree with
the band guides, on run 27's views, in a folder of its own.
Run 55 is one ECO round on run 50's routed database (its eco row is
after the swaps, hold buffers and slew buffers, the new cells
unrouted), and run 56 one round of threshold-voltage swaps on run 54's
routed database with run 55's views, which routed nothing but lost the
wiring of the swapped cells' 14 nets; run 57 is the same round at
commit bbf19f0, whose swaps keep the wiring. All three were built with
the stages before the round taken as they stood (``make -o``).

2. Checks
=========

``make ci-flow`` synthesizes and places the partition through global
placement, holds it to its constraints and to its floorplan and scan
targets, and runs sign-off's early checks on the placed partition and
on the top's netlist. From a copy of the tree without a build folder it
passed in 19 minutes with three threads:

.. code-block:: text

   check_flow: 3_1_global.odb with fec_iteration.func.sdc passes
   check_flow: 3_1_global.odb with fec_iteration.shift.sdc passes
   check_floorplan: 3_1_global.odb meets the floorplan and scan targets
   SIGNOFF PARTIAL fec_iteration (not signed off): 5 passed
   SIGNOFF PARTIAL fec_decoder (not signed off): 4 passed

About 6 minutes of it are synthesis and 9 global placement. With
``make -j2 ci-flow`` the top's synthesis and early run go beside the
partition's flow. Each of the project's own checks was seen to fail on
a planted fault, as ``check_faults.rst`` records.

3. Layout
=========

``make image`` draws the placed partition into
``fec_iteration_placed.png``: macros in cyan, the framer bands as the
hatched M6 blockage, M5 and M6 straps, and standard cells as outlines.
