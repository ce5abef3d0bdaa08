.. ==========================================================================
.. 018_release.rst : release 1.3 of hmc, hmc_b, hmc8, hmc8f and hmc8c
.. ==========================================================================

Run 018: Release 1.3
====================

A clone of commit 1ef94f0 with an empty build folder, beside the lock, ran
``make signoff SIGNOFF_FLAGS=--release NUM_CORES=14`` with HOME set to an
empty folder. The one target built revision A from the RTL to GDS,
revision B by the ECO stage, and hmc8, hmc8f and hmc8c from their patched
sources, ran each whole sign-off as a release run, which allows no open
item, then the project's own checks, views and reset arrival of each, and
``check-release-layouts``. It ran in one clone and ended with status 0
after 185 minutes. Only one whole sign-off ran at a time. The verdicts
were::

    SIGNOFF PASS hmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hmc8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc8f: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc8c: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells, and ran 590 rules with no marker.
Density was not checked by the sign-off (integration notes, section 10).
Every figure lies within 2% of runs/signoff.csv (the check ``record``).
The figures of the five release runs are listed in the following table.

=====================  ============  ============  ============  ============  ============
Figure                 hmc           hmc_b         hmc8          hmc8f         hmc8c
=====================  ============  ============  ============  ============  ============
clk period             8.333 ns      8.333 ns      8.333 ns      7.407 ns      8.333 ns
Setup, func, slow      +0.783 ns     +0.436 ns     +0.812 ns     +0.161 ns     +0.683 ns
Hold, func, fast       +0.062 ns     +0.063 ns     +0.059 ns     +0.057 ns     +0.069 ns
Hold, shift, fast      +0.066 ns     +0.066 ns     +0.057 ns     +0.050 ns     +0.069 ns
Setup, shift, slow     +5.349 ns     +5.349 ns     +5.668 ns     +4.413 ns     +5.638 ns
Synthesis cells        34,152        34,129        37,764        38,095        37,764
Cell area (um2)        609,809       609,809       667,795       668,824       667,737
Die area (um2)         1,984,983     1,984,983     2,096,546     2,096,546     1,886,615
Power                  31.27 mW      31.27 mW      37.15 mW      41.27 mW      38.33 mW
Static IR drop         0.209%        0.209%        0.219%        0.251%        0.237%
=====================  ============  ============  ============  ============  ============

The project's own checks all passed on each final layout: routed-netlist
equivalence, scan shift of all eight chains, reset from X on RTL and
netlist, floorplan, spares, clocks at both corners, the views and the
reset arrival, with revision A's model check, revision B's six checks, the
stricter antenna deck of hmc8f and hmc8c (0 markers in 31 rules each) and
the SRAM pin reports of hmc8f and hmc8c. The reset arrival to shot_ready at
the slow corner is 6.670 ns on revision A, 6.676 ns on revision B,
5.152 ns on hmc8, 4.562 ns on hmc8f and 4.099 ns on hmc8c.
``make check-release-layouts``, which held release 1.2's four layouts,
passed on all eight files, so hmc, hmc_b, hmc8 and hmc8f keep the layouts
of release 1.2 (and the first three those of release 1.1). hmc8c's DEF and
GDS equal those of run 017c. runs/release_1.3_layouts.txt holds the
digests of all five layouts of this run, and ``check-release-layouts``
now checks against it.

The CI command (``.ci/run``) was run from a clean clone of commit 1ef94f0
with an empty HOME at its default 8 threads, alone, after the release run
had ended. It ran 18 steps in six lanes of 2 threads, hmc8c's early
sign-off (142 s) and floorplan check (4 s) among them, and passed all 18
in 16 minutes (931 s, the longest lane being hmc's testbench with coverage
and mutants).

Release 1.3 is commit 1ef94f0, on which these release runs were made.
This record and the README's release figures land in the commits after
it, which change only runs/, the README, doc/ and the Makefile's reference
to the release's layout digests.
