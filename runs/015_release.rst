.. ==========================================================================
.. 015_release.rst : release 1.2 of hmc, hmc_b, hmc8 and hmc8f
.. ==========================================================================

Run 015: Release 1.2
====================

A clone of commit 17ddb28 with an empty build folder, beside the lock, ran
``make signoff SIGNOFF_FLAGS=--release NUM_CORES=12`` with HOME set to an
empty folder. The one target built revision A from the RTL to GDS,
revision B by the ECO stage, hmc8 and hmc8f from their patched sources, ran
each whole sign-off as a release run, which allows no open item, and then
the project's own checks and views of each, and ``check-release-layouts``.
It ran in one clone and ended with status 0 after 162 minutes. Only one
whole sign-off ran at a time. The verdicts were::

    SIGNOFF PASS hmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hmc8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc8f: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-offs of hmc, hmc_b, hmc8 and hmc8f took 22, 37, 40 and 45
minutes, and each routed-netlist proof ended within about a minute. The release runs leave out the kit's extra DRC
rules, as the sign-off does for a release of over 10,000 cells, and ran
590 rules with no marker. Density was not checked by the sign-off. The
recorded whole runs of run 011 (hmc, hmc_b), run 012 (hmc8) and run 014
(hmc8f) ran all 862. Every figure lies within 2% of runs/signoff.csv (the
check ``record``). The figures of the four release runs are listed in the
following table.

=============================  ============  ============  ============  ============
Figure                         hmc           hmc_b         hmc8          hmc8f
=============================  ============  ============  ============  ============
clk period                     8.333 ns      8.333 ns      8.333 ns      7.407 ns
Setup, func, slow              +0.783 ns     +0.436 ns     +0.812 ns     +0.161 ns
Hold, func, fast               +0.062 ns     +0.063 ns     +0.059 ns     +0.057 ns
Hold, shift, fast              +0.066 ns     +0.066 ns     +0.057 ns     +0.050 ns
Setup, shift, slow             +5.349 ns     +5.349 ns     +5.668 ns     +4.413 ns
Synthesis cells                34,152        34,129        37,764        38,095
Cell area                      609,809 um2   609,809 um2   667,795 um2   668,824 um2
Die area (um2)                 1,984,983     1,984,983     2,096,546     2,096,546
Power                          31.27 mW      31.27 mW      37.15 mW      41.27 mW
Static IR drop                 0.209%        0.209%        0.219%        0.251%
Shots                          6 cycles      6 cycles      4 cycles      4 cycles, 29.628 ns
=============================  ============  ============  ============  ============

The project's own checks all passed on each final layout: routed-netlist
equivalence, scan shift of all eight chains, reset from X on RTL and
netlist, floorplan, spares, clocks at both corners and the views, with
revision A's model check, revision B's six checks and hmc8f's stricter
antenna deck (0 markers in 31 rules). hmc8f's spares take 3.09% of the
final cell area with every row point within 95.8 um, and its clocks show a
skew of 0.093 ns and a macro lead of 0.688 ns at the slow corner (0.263 ns
at the fast corner). ``make check-release-layouts``, which held release
1.1's layouts, printed::

    PASS hmc/final/hmc.def: equals runs/release_1.1_layouts.txt
    PASS hmc/final/hmc.gds: equals runs/release_1.1_layouts.txt
    PASS hmc_b/final/hmc.def: equals runs/release_1.1_layouts.txt
    PASS hmc_b/final/hmc.gds: equals runs/release_1.1_layouts.txt
    PASS hmc8/final/hmc.def: equals runs/release_1.1_layouts.txt
    PASS hmc8/final/hmc.gds: equals runs/release_1.1_layouts.txt

hmc, hmc_b and hmc8 therefore keep the layouts of release 1.1, and hmc8f's
DEF and netlist equal those of run 014. runs/release_1.2_layouts.txt
holds the digests of all four layouts of this run, and
``check-release-layouts`` now checks against it.

Reports
-------

Two reports were added after the release commit and run on layouts equal
to the release's (``check-release-layouts`` passed on them against
runs/release_1.2_layouts.txt). ``make reset-arrival``, ``make
hmc8-reset-arrival`` and ``make hmc8f-reset-arrival`` time the fall of
rst_n through the flip-flops' reset pins to every output, at the slow and
the fast corner in sessions of their own. All passed, with the longest
delay to shot_ready at the slow corner 6.670 ns on revision A, 5.152 ns on
hmc8 and 4.562 ns on hmc8f (HMC Datasheet, section 15.5). A wrong port
name, a malformed port list and missing views each made it fail.
``make hmc8f-macro-pins`` and ``make hmc8f-macro-pins FROM=build/hmc8``
list the setup slack of every SRAM pin class at the slow corner. Pins tied
to a constant are listed as tied. The worst are the accumulator write data
(+0.795 ns on hmc8f against +0.203 ns on hmc8's layout at 7.407 ns) and
the enables of acc0 and acc1 (HMC Datasheet, section 15.4). With an empty
constraint file it fails.

Continuous integration
----------------------

The CI command (``.ci/run``) was run from a clean clone of commit a2b22f5,
which differs from 17ddb28 only in the two reports above and the
documents, with an empty HOME at its default 8 threads, after the release
run had ended and beside one two-thread density job. It ran 16 steps in
six lanes of 2 threads and passed all 16 in 19 minutes (1,154 s, the
longest lane being hmc's testbench with coverage and mutants). The lane
of hmc8f's testbench at 7.407 ns took 902 s, hmc8's 800 s and revision
B's 804 s.

Release 1.2 is commit 17ddb28, on which these release runs were made.
This record and the README's figures land in the commits after it, which
change only runs/, the README, doc/ and the two reports.
