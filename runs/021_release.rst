.. ==========================================================================
.. 021_release.rst : release 1.4 of hmc, hmc_b, hmc8, hmc8f, hmc8c and hmc8lp
.. ==========================================================================

Run 021: Release 1.4
====================

A clone of commit c80bf8d with an empty build folder, beside the lock, ran
``make signoff SIGNOFF_FLAGS=--release NUM_CORES=14`` with HOME set to an
empty folder. The one target built revision A from the RTL to GDS,
revision B by the ECO stage, and hmc8, hmc8f, hmc8c and hmc8lp from their
patched sources, ran each whole sign-off as a release run, which allows
no open item, then the project's own checks, views and reset arrival of
each, and ``check-release-layouts``. It ran in one clone, with one whole
sign-off at a time, and ended after 169 minutes with no error. The
verdicts were::

    SIGNOFF PASS hmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hmc8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc8f: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc8c: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc8lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells, and ran 590 rules with no marker.
Every figure lies within 2% of runs/signoff.csv (the check ``record``).
The figures of the six release runs are listed in the following table.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                 hmc         hmc_b       hmc8        hmc8f       hmc8c       hmc8lp
=====================  ==========  ==========  ==========  ==========  ==========  ==========
clk period             8.333 ns    8.333 ns    8.333 ns    7.407 ns    8.333 ns    8.333 ns
Setup, func, slow      +0.783 ns   +0.436 ns   +0.812 ns   +0.161 ns   +0.683 ns   +0.836 ns
Hold, func, fast       +0.062 ns   +0.063 ns   +0.059 ns   +0.057 ns   +0.069 ns   +0.062 ns
Hold, shift, fast      +0.066 ns   +0.066 ns   +0.057 ns   +0.050 ns   +0.069 ns   +0.062 ns
Setup, shift, slow     +5.349 ns   +5.349 ns   +5.668 ns   +4.413 ns   +5.638 ns   +5.745 ns
Synthesis cells        34,152      34,129      37,764      38,095      37,764      33,158
Cell area (um2)        609,809     609,809     667,795     668,824     667,737     635,272
Die area (um2)         1,984,983   1,984,983   2,096,546   2,096,546   1,886,615   2,096,546
Power, workload        31.27 mW    31.27 mW    37.15 mW    41.27 mW    38.33 mW    27.70 mW
Static drop            0.209%      0.209%      0.219%      0.251%      0.237%      0.170%
=====================  ==========  ==========  ==========  ==========  ==========  ==========

Synthesis cells count the synthesis buffers, as the sign-off counts them
(hmc8lp 32,081 without them). Every project check of the six
configurations passed: the routed-netlist proofs, the stricter antenna
deck (0 markers), hmc8lp's tb check and output-register proof, scan shift,
reset from X, the floorplan, spare and clock checks, the views with their
read-back checks, the reset arrival and the SRAM pin reports, and
revision B's ECO checks.

``check-release-layouts`` found the DEF and GDS of hmc, hmc_b, hmc8, hmc8f
and hmc8c equal to release 1.3's, dates aside. hmc8lp's DEF equals that
of run 020 (c817aa37...), and its GDS that of the checkout's build. The
digests of all six are in runs/release_1.4_layouts.txt, written by
scripts/layout_digest.py from this run's layouts, and
``check-release-layouts`` now holds all six.

Not run in this release: metal fill and density (the chip's check,
integration notes section 10) and the kit's extra DRC rules.
