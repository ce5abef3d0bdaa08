.. ==========================================================================
.. 013_release.rst : release 1.1 of hmc, hmc_b and hmc8
.. ==========================================================================

Run 013: Release 1.1
====================

A clone of commit 6b8ca8f with an empty build folder, beside the lock,
ran ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=12`` with HOME set to
an empty folder. It built revision A from the RTL to GDS and revision B by
the ECO stage, ran each whole sign-off as a release run, which allows no
open item, and then the project's own checks and views of each. Revision
B's routed-netlist proof took 54 minutes on the three threads of the
equivalence jobs, so hmc8's part of the target (``make signoff-hmc8
SIGNOFF_FLAGS=--release NUM_CORES=12``) was started beside it in a second
clean clone of the same commit, once revision B's sign-off had ended, and
the first clone's target was stopped where it would have begun hmc8.
``make check-release-layouts`` was then run in the first clone. Only one
whole sign-off ran at a time. hmc8's part ended with status 0 after 63
minutes, 57 of them in its routed-netlist proof, which runs beside its
sign-off. Its layout equals that of run 012 (DEF and netlist). The verdicts were::

    SIGNOFF PASS hmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hmc8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells, and ran 590 rules with no marker. The
whole runs of run 012 (hmc8) and run 011 (hmc, hmc_b) ran all 862. Every
figure lies within 2% of runs/signoff.csv (the check ``record``).

=============================  ============  ============  ============
Figure                         hmc           hmc_b         hmc8
=============================  ============  ============  ============
Setup, func, slow              +0.783 ns     +0.436 ns     +0.812 ns
Hold, both modes, fast         +0.062 ns     +0.063 ns     +0.057 ns
Synthesis cells                34,152        34,129        37,764
Cell area                      609,809 um2   609,809 um2   667,795 um2
Die area (um2)                 1,984,983     1,984,983     2,096,546
Power                          31.27 mW      31.27 mW      37.15 mW
=============================  ============  ============  ============

The project's own checks all passed: revision A's 23 (routed-netlist
equivalence, scan shift, reset from X on RTL and netlist, floorplan, spares,
clocks, model check) and its views, revision B's six and its views, and
hmc8's equivalence, scan shift, reset from X, floorplan, spares, clocks and
views. ``make check-release-layouts`` printed::

    PASS hmc/final/hmc.def: equals runs/release_1.0_layouts.txt
    PASS hmc/final/hmc.gds: equals runs/release_1.0_layouts.txt
    PASS hmc_b/final/hmc.def: equals runs/release_1.0_layouts.txt
    PASS hmc_b/final/hmc.gds: equals runs/release_1.0_layouts.txt

Revisions A and B therefore keep the layouts of release 1.0, and only
their views changed (HMC Integration Notes, section 7.5).

The CI command (``.ci/run``) was run from a clean clone of commit 31e1a1f,
which differs from 6b8ca8f only in the equivalence jobs' thread count,
with an empty HOME on 3 threads beside this run. It passed 13 of 13 steps
in 68 minutes, most of it in the two testbench steps with their mutants.

Release 1.1 is commit 6b8ca8f, on which these release runs were made,
tagged v1.1. This record and the README's figures land in the commits
after it, which change only runs/, the README, doc/ and tb/README.rst.
