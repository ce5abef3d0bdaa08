.. ==========================================================================
.. 008_release.rst : release runs of both revisions
.. ==========================================================================

Run 008: Release 1.0
====================

The release runs of the sign-off (``signoff run CONFIG --release``), which
allow no open item, were run on the final layouts of run 007's state (the
layouts are rebuilt identically from the committed files) at commit
1158594. Their verdicts are::

    signoff run signoff/hmc.toml --release -j 12      (7 minutes)
    SIGNOFF PASS hmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/hmc_b.toml --release -j 14    (14 minutes)
    SIGNOFF PASS hmc_b: 31 passed; not applicable: rebuilt, levels, faults

Each release run ran 590 DRC rules and notes that the kit's extra rules
were left out, as the sign-off does for a release of over 10,000 cells. The
whole runs of runs 005 to 007 ran all 862 rules with no marker. signoff/pending holds no row.

Release 1.0 is the commit that records these runs, tagged v1.0. It holds
revision A (the final layout of ``make final``) and revision B (the final
layout of ``make eco``), with their views from ``make views`` and
``make views-b``.
