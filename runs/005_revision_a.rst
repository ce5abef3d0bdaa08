.. ==========================================================================
.. 005_revision_a.rst : revision A rebuilt and signed off again
.. ==========================================================================

Run 005: Revision A Signed Off Again
====================================

Revision A was rebuilt from synthesis on the changed RTL and constraints.
The RTL change is the accumulator packet race (HMC Design Review, case S5):
a packet write now cancels the write of an update that read the same word
one cycle earlier. The bench's race run failed on the RTL before the change
with 90 errors, all of the same form::

    ERROR 10207.925 ns cycle 1225: race cap offset 4 node 2: word 0f007fff after the write of 64578000; the write was lost
    ERROR 11607.869 ns cycle 1393: race cap offset 5 node 3: word 0f007fff after the write of 646a0000; the write was lost

and passes after it. The other changes are the constraints of findings C3
and C4 (scan_en free in shift mode, the test-mode resets timed), the spare
budget of C1, and three design-in points that revision B needs and
synthesis or the floorplan had removed: the ingest's saturation flag
register, the evaluator's slot registers of cycles 2 to 6 and the nets of
the patch start grant and the status write strobe.

The layout was built by ``make final`` (8 threads, under 3 minutes from
synthesis to GDS) at commit 9359bfd, and the whole sign-off ran with
``signoff run signoff/hmc.toml -j 8 --record`` (18 minutes)::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS hmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures before (run 004) and after are listed in the following table.
Slacks are the sign-off's, with its own extraction.

=================================  ===================  ===================
Figure                             Run 004              Run 005
=================================  ===================  ===================
Cells at synthesis                 34,025               34,152
Standard-cell area, final          606,842 um2          609,810 um2
Setup, func, slow                  +0.787 ns            +0.783 ns
Setup, func, fast                  not recorded         +3.681 ns
TNS, func, both corners            0                    0
Hold, func, fast                   +0.064 ns            +0.062 ns
Hold, func, slow                   +0.254 ns            +0.233 ns
Setup, shift, slow and fast        met                  +5.349 and +7.048 ns
Hold, shift, slow and fast         met                  +0.233 and +0.066 ns
Removal, shift, slow and fast      not timed            +0.808 and +0.310 ns
Spare share, final layout          2.79%                3.08% (18,754 um2)
Static IR drop, VDD                0.20%                0.21%
Power                              31.7 mW              31.3 mW
=================================  ===================  ===================

The spare share of run 004 is given here by the definition of finding C1
(spares over every standard cell of the final layout, fill excluded); run
004 recorded 2.96% against the cell area at placement.

The project's own checks pass on the same layout: the routed netlist is
proved equal to the RTL with scan_en at 0 (``make equiv-final``), every
chain shifts its pattern in exactly its length (``make scan-sim``, 8
passed), no control output is unknown after reset (``make xcheck``, 7
passed on the RTL and on the netlist), the floorplan check (12 of 12) and
the final spare check (2 of 2) pass, and the clock check passes at both
corners. The hand-off views were written and read back (``make views``,
every check passed; setup +0.736 ns and hold +0.058 ns read back at the
slow and fast corners). The kit's stricter antenna deck found no marker in
31 rules (``make antenna-strict``, 6 minutes).

The picture of the final layout is 005_routed_a.png.
