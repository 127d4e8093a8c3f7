.. ------------------------------------------------------------------
.. eighth_routing.rst  run 30's end, the top's fixes, runs 31 and 32
.. ------------------------------------------------------------------

======================================================================
The partition's ECO round routed, the top's hold, slew and clock slew
======================================================================

The build folder survived since the last session. Run 30's seventh
try, started at its end, had been stopped with it in the detailed
route's first pass; it was started again (the eighth try) at the
start of this one, with commit ded9f9b.

1. Run 30: the partition's ECO round, routed
============================================

The eighth try ran through in 1 h 52 min at eight threads (the
detailed route 1 h 43 min, peak 36.8 GB). Up to the
detailed route it repeated the earlier tries to the figure (262 pads
on 196 leaves and gates, setup -46.2 ps and TNS -6.9 ns after the
pads, 972 hold buffers on 881 endpoints, 64 slew cells, 1,298 cells
in all). The detailed router read 33,014 violations after its first
pass and 16 after its eighth, the same 16 M4 markers at SRAM read
pins as run 27. The final stage then read, extracted:

.. code-block:: text

   Final: setup WNS -307.0 ps, TNS -23463.4 ps (slow), hold WNS -72.1 ps, TNS -7467.6 ps (fast)

against -70.1 ps, -40.0 ns and -11.2 ps for run 27. Slew: 171 pins
over 0.32 ns, up to 1.679 ns at ``ring/place11387/A`` (run 27: 14
pins, up to 0.767 ns). The worst path runs from
``ring/write_data[66]`` into an SRAM's write-data pin through
``ring/wire29932`` (a BUFx2 of the round's slew repair), whose net
``ring/net29927`` carries 84.3 fF of wire: 420 um routed (145 um on
M5, 113 um on M4) for a half perimeter of 71 um. The whole partition
took 826,562 um of wire against run 27's 814,172 um, so the detours
lie on a few nets, around the SRAMs. The round's incremental global
route had ended with ``GRT-0115`` (congestion), which the round now
allows since the third try; the detailed router follows its guides.

Run 30 is worse than run 27 at every measure and is not taken: run 27
stays the partition on record. Its databases are kept under the cache,
and run 27's final database, parasitics and netlist were put back in
the build folder (byte for byte those of run 27's record).

2. The ECO round's global route (trial 32, commit of this section)
==================================================================

Since every net loses its wiring in the round, its guides now come
from a global route of the whole partition, as in the global-route
stage (``flow/eco.tcl``), and the round reports setup and hold on the
router's parasitics and stops before the detailed route where setup
reads below ``eco_route_setup_floor`` (-80 ps at the partition). A
trial on run 27's filled database at four threads, with the floor set
above any slack so that it stopped there, repeated the round's figures
up to the incremental route to the figure, and then:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Total          4295274       1408663           32.80%             0 /  0 /  0
   ECO: round 1, after global route: setup WNS -73.4 ps, TNS -328.3 ps (slow), hold WNS -9.3 ps, TNS -219.8 ps (fast)

The incremental route's end still warns of congestion; the whole
route that follows ends with no overflow, in about ten minutes for the
whole stage. Setup on the router's parasitics, -73.4 ps with TNS
-0.33 ns, is not comparable with the extracted -46.2 ps before it: run
27's own stage read -23.4 ps at global route and -70.1 ps extracted.
Its detailed route (about 1 h 40 min and 37 GB) was not started in
this session, which kept the memory for the top's sign-off run.
