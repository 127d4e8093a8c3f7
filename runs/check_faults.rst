.. ------------------------------------------------------------------
.. check_faults.rst  own flow checks against planted faults
.. ------------------------------------------------------------------

===============================
Own flow checks, planted faults
===============================

1. Method
=========

``scripts/check_flow.tcl`` and ``scripts/check_floorplan.tcl`` take a
``FAULT`` variable that plants one fault in the loaded database or
constraints before the checks run. ``make check-faults`` runs every
fault against the globally placed partition and stops if a check passes
with its fault in place. The run below used the global placement of
commit a44463f, on which both checks pass without a fault.

2. Results
==========

Every fault made its check fail with a message that names it. The table
below gives the fault and the first lines that each check printed.

============== ================= ==================================================================
Fault          Check             Output
============== ================= ==================================================================
unconstrained  check_flow        ``FAIL: constraints/fec_iteration.func.sdc: output cnt_corrected[0]
                                 is not timed``
unmatched      check_flow        ``FAIL: constraints/fec_iteration.func.sdc: 'get_pins
                                 no_such_register/D' matches nothing``
macro          check_flow        ``FAIL: macro ring/gen_macro\[0\].memory/macro overlaps
                                 ring/gen_macro\[10\].memory/macro``
supply         check_flow        ``FAIL: supply pin _2_/VDD is not connected``
orientation    check_floorplan   ``FAIL: pair 0: orientations R0 and R0, not MY and R0``
halo           check_floorplan   ``FAIL: cell assembly/accumulate_data\[0\]$_DFFE_PP_ inside the
                                 halo of ring/gen_macro\[0\].memory/macro``
pin            check_floorplan   ``FAIL: pin in_data[0] on M5 at (1.080, 0.000) is not on the west
                                 edge on M6 beside the macro columns``
chain          check_floorplan   ``FAIL: chain 1 breaks after 11 flops``
band           check_floorplan   ``FAIL: 12 M6 bands, not 13``
layer          check_floorplan   ``FAIL: pin out_data[0] on M7``
============== ================= ==================================================================

3. Findings
===========

The first version of the unconstrained check read only the endpoint
list of ``check_setup``, and passed with an output delay removed: an
output without a delay is no endpoint, so OpenSTA does not list it. The
check now also requires a timed path to every output and an input delay
on every input. The first macro and orientation faults stopped the
scripts instead of failing a check (ODB-0359, a fixed instance cannot
move), so the faults now release the macro before they move it.

In scan shift, OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1, so the registers behind the gates looked
unconstrained. Sign-off times them, so the check puts a clock on each
such gate's output before it lists endpoints. A generated clock through
the gate hung ``check_setup``, so a plain clock of the shift period is
used.
