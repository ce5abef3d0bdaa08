.. ==========================================================================
.. 007_clean_signoff.rst : make signoff of both revisions from a clean clone
.. ==========================================================================

Run 007: Both Revisions From a Clean Clone
==========================================

A clone of commit 804e561 with an empty build folder ran ``make NUM_CORES=12
signoff``. It built revision A from synthesis to GDS, signed it off and ran
its own checks and views, then built revision B by the ECO stage and its
synthesis, signed it off and ran its checks and views.

The first call ran with HOME unset. Every stage and every check of revision
A's sign-off passed but ``lvs``, whose layout extractor stopped at its start
(``magic exited with -11``), and make stopped there. The second call, with
HOME set to an empty folder, took the stages as built (their inputs were
unchanged) and ended as follows (35 minutes)::

    SIGNOFF PASS hmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hmc_b: 31 passed; not applicable: rebuilt, levels, faults

Both ``record`` checks passed, so the figures of runs 005 and 006 were
repeated within 2%. The project's own checks all passed, as listed in the
following table.

=========================  ==========================================  ==========================================
Check                      Revision A                                  Revision B
=========================  ==========================================  ==========================================
Routed equivalence         EQUIVALENT with scan_en = 0                 EQUIVALENT against the patched RTL
Scan shift                 8 of 8 chains                               8 of 8 chains
Reset from X               7 and 7 passed (RTL, netlist)               7 and 7 passed (patched RTL, netlist)
Floorplan                  12 of 12, utilization 53.5%, spares 3.18%   not applicable (placement frozen)
Final spares               3.08% of 609,809 um2                        30 spares used
Clocks                     clk skew 0.124 ns slow, 0.064 ns fast       clk skew 0.124 ns slow, 0.064 ns fast
Base-layer XOR             n/a                                         empty on 51 layers
ECO cells                  n/a                                         29 and 4, at most 30
Views                      every check passed                          every check passed
Model check                23 passed                                   n/a
=========================  ==========================================  ==========================================

The CI entry point (.ci/run) also ran on a clone of the same state with an
empty HOME folder: 9 passed, 0 failed, in 8 minutes.
