.. ==========================================================================
.. 011_signoff_both.rst : both released revisions signed off again
.. ==========================================================================

Run 011: Revisions A and B After the hmc8 Changes
=================================================

The work on hmc8 changed files that revision A's stages read: the
synthesis script keeps the revision B connection points only where
ECO_POINTS is set, the outline and macro places moved to
flow/plan_hmc.tcl, the supply points moved to signoff/hmc_supplies.toml
(now written by scripts/supply_points.py, with the same points), and
tools/tools.mk gained the ECO stage's timing of run 009. ``make signoff``
(8 threads, HOME set) then rebuilt revision A from synthesis to GDS and
revision B by the ECO stage, on the sources of commit dddcc72 (the next
commit changes only a report script). Revision A's final DEF came out
byte-identical in both rebuilds of this work, every figure of its
sign-off equals run 005's, and the ECO stage's DEF and netlist are those of
run 009.

Both whole sign-offs passed with the recorded figures::

    SIGNOFF PASS hmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc_b: 31 passed; not applicable: rebuilt, levels, faults

The figures are listed in the following table.

=============================  ============  ============
Figure                         hmc           hmc_b
=============================  ============  ============
Setup, func, slow              +0.783 ns     +0.436 ns
Hold, func, fast               +0.062 ns     +0.063 ns
Synthesis cells                34,152        34,129
Cell area                      609,810 um2   609,810 um2
Power                          31.27 mW      31.27 mW
=============================  ============  ============

The project's own checks passed on both: the routed-netlist equivalence,
the scan shift of all eight chains, the four-state reset check on the RTL
and the netlist, the floorplan and spare checks, the clock checks, the
model check and the views of revision A (23 checks), and revision B's six
checks (equivalence against the patched RTL, XOR of the base layers, ECO
cell count, scan, reset and clocks) and views. The whole run took about 50
minutes.

The CI command (``.ci/run``) was run from a clean clone of commit dddcc72
with an empty HOME on 6 threads. It passed 13 of 13 steps in 21 minutes,
the hmc8 testbench with coverage and mutants (6 minutes), its flow through
placement with the equivalence proof, its early sign-off and its
floorplan check included. Not run here: ``signoff run --release``, which
commit 1158594 passed in run 008 and whose layouts this run reproduced.
