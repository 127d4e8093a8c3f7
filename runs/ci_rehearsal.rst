.. ------------------------------------------------------------------
.. ci_rehearsal.rst  test command from a clean clone
.. ------------------------------------------------------------------

===============================
Test command from a clean clone
===============================

1. Run
======

``bash .ci/run`` was run on commit c09d8b1 in a fresh clone with an empty
home folder and ``CI=true``, as CI runs it, with no build results to
start from. It took 35 minutes (93 minutes of CPU).

2. Result
=========

Every step passed up to the early sign-off check of the placed partition,
which failed its ``sdc`` item:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        10 of 10 items passed, 16 s
   PASS  mutants      2 of 2 items passed, 190 s     (fec_iteration)
   PASS  mutants      2 of 2 items passed, 518 s     (fec_decoder)
   check_flow: 3_1_global.odb with fec_iteration.func.sdc passes
   FAIL  sdc          12 of 20 items passed, 103 s
     fail input_delay/func: cfg_decode_enable, core_rst_n, in_data[0] and 130 more:
       no [[timing.port]] gives input_ns (the SDC has [0, 0.46] ns as written at SS)

The partition's port budgets are the designers' own and are not in the
locked limits, so sign-off had no budget to hold the SDC to.

3. Fix
======

``signoff/fec_iteration.toml`` now gives the spine budget (460 ps outside
the partition at the stream, configuration and report ports) and half the
period at the test ports and in shift, with the SDC's driver and load.
Afterwards the early check passed on the placed partition (``sdc`` 20 of
20, ``constrained`` 19 of 19, ``exceptions`` 3 of 3, ``placement`` 2 of 2)
and on the top's netlist (``sdc`` 23 of 23).

4. Second run
=============

``bash .ci/run`` was run again, the same way, on commit 2609f45. Every
step passed, and it exited 0 after 33 minutes (93 minutes of CPU). The
mutant checks took 224 s (partition) and 571 s (top), and the early
checks passed on the placed partition and on the top's netlist.
