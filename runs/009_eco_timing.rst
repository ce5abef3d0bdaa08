.. ==========================================================================
.. 009_eco_timing.rst : ECO stage timing brought in line with sign-off
.. ==========================================================================

Run 009: ECO Stage Timing
=========================

In run 006 the ECO stage reported setup +0.696 ns for revision B at the
slow corner, sign-off +0.436 ns and the hand-off views +0.345 ns. Revision B
was built again by ``make eco`` from revision A's final layout of run 005,
and sign-off's timing group was run on it alone (``signoff run
signoff/hmc_b.toml --only slack -j 4``, 70 s). Both repeated the figures of
run 006::

    func   slow   max      0.783     0.696
    PASS  slack        42 of 42 items passed, 69 s
    figures: period_ns=8.333 setup_slack_ns=0.43613 hold_slack_ns=0.06285

The worst slow path is the same in both. It starts at
``u_refresher.patch_addr[8]``, runs through nine cells of the ECO's compare
chain, the grant mux ``spare_36_mux2_1_0`` and 13 cells of the refresher
and its buffers, and ends at ``u_refresher.patch_wdata[33]`` (sign-off
names ``patch_wdata[35]``, 0.1 ps apart). Nearly every one of its 24 stages
is slower in sign-off, by up to 38 ps, the revision A cells as much as the
spares, and the data arrive 0.34 ns later. The ECO nets carry their final
wires in the flow's database. Over the 29,369 nets above 1 fF the flow's
SPEF holds 0.925 times sign-off's capacitance and 0.209 times its
resistance, and the 30 new ECO nets among them hold the same shares (466
against 514 fF, 2,148 against 6,839 ohm).

The gap comes from two differences in extraction. The flow's database keeps
the via resistance that the platform's setRC.tcl sets, 2 ohm a cut on Via1
to Via4 and 0.4 and 0.22 ohm on the top vias, where the technology LEF and
sign-off give 20, 4 and 2.2 ohm. Sign-off also multiplies every capacitance
by 1.12 at the slow corner and by 0.88 at the fast one, for maximum and
minimum RC, and the flow's report does not. Revision A's stages agreed with
sign-off only because its worst slow path starts at the SRAM
``u_patch_hi.u_macro``, whose clock-to-output delay of 6.922 ns is followed
by three short nets. The ECO made a path of 24 stages with long wires the
worst one, and on such a path both differences count.

The nets at the start of the path and the heaviest one are listed in the
following table, with the capacitance in fF (scaled for the corner) and the
resistance in ohm of each extraction.

==============================  ==============  ==============  ==============
Net                             Run 006 flow    ECO stage now   Sign-off
==============================  ==============  ==============  ==============
``_0303_`` (patch_addr[8])      44.7 / 259      48.2 / 782      48.9 / 783
eco1_start_slot_inverted_1      26.9 / 126      29.6 / 506      28.9 / 507
eco1_granted_6                  18.8 / 95       20.6 / 276      20.5 / 276
eco1_start_gnt                  17.9 / 94       19.5 / 275      19.5 / 275
net7791                         92.7 / 358      102.7 / 629     104.0 / 630
==============================  ==============  ==============  ==============

The share of each difference was found by timing the same layout with one
setting changed at a time. The results are listed in the following table
(setup, func, slow).

===================================================  ===========
Timing of revision B                                 Setup slack
===================================================  ===========
Flow's extraction, as in run 006                     +0.696 ns
Via resistance of the technology LEF                 +0.678 ns
Flow's extraction with capacitance times 1.12        +0.345 ns
Both                                                 +0.323 ns
Both, with the extractor's older engine              +0.412 ns
Sign-off's SPEF in the flow's timer                  +0.396 ns
Sign-off                                             +0.436 ns
===================================================  ===========

The hand-off views scale the flow's extraction by 1.12 and keep the
database's via resistance, which gives exactly their +0.345 ns. The flow's
default extraction engine reads 3.6% more capacitance than sign-off's
extractor over the block, the older engine 1.2%. The rest of the gap lies
in the grant mux. Its inputs A0 and S are both on eco1_granted_6, and the
flow's timer takes them as switching together, which adds 33 ps on that
arc. Sign-off's timer does not, and this pessimism was kept.

The ECO stage now times revision B by flow/timing_extracted.tcl, one
mode and corner a session, on ``build/hmc_b/final/hmc.odb``. It sets the
cut resistances of the technology LEF, leaves setRC.tcl out, extracts with
the kit's rules, writes the corner's factor (``VIEW_CAP_FACTORS`` of the
Makefile) into the unit of the SPEF and reports as the flow's report does.
The older engine is chosen in tools/tools.mk. Revision A's final layout is
timed the same way for the column before the change. The ECO judges no
slack itself, since it takes the nearest free spares, so nothing else
changed. The layout is the one of run 006. The new ``hmc.def`` and
``hmc.v`` equal those made before the change byte for byte, the GDS
differs only in its dates, and the ECO lists and route messages are the
same. The stage gave the same figures on four builds::

    func   slow   max      0.770     0.412

The three figures before and after the change are listed in the following
table (setup, func, slow).

=================================  ============  ============
Figure                             Run 006       Run 009
=================================  ============  ============
ECO stage (``make eco``)           +0.696 ns     +0.412 ns
Sign-off, timing group             +0.436 ns     +0.436 ns
Hand-off views (``make views-b``)  +0.345 ns     +0.345 ns
=================================  ============  ============

The ECO stage's figure now predicts sign-off, 24 ps on the safe side. The
views stay 91 ps under sign-off. For revision A the new timing gives
+0.770 ns against sign-off's +0.783 ns of run 005. The figures of every
mode and corner are compared in the following table, in ns.

======  ======  =========  ==============  =========  ==============
Mode    Corner  ECO setup  Sign-off setup  ECO hold   Sign-off hold
======  ======  =========  ==============  =========  ==============
func    slow    +0.412     +0.436          +0.230     +0.232
func    fast    +3.490     +3.545          +0.056     +0.063
shift   slow    +5.348     +5.349          +0.230     +0.232
shift   fast    +7.048     +7.048          +0.067     +0.066
======  ======  =========  ==============  =========  ==============

The timing script stops when the technology LEF gives no cut resistance
(FLW-0960, seen with the cell LEF given in its place, which stopped make
with status 2) and when a SPEF has no C_UNIT line (FLW-0961, seen on a
SPEF written without one).

The whole sign-off was not run again, and neither were revision B's own
checks (``make revb-checks``), because the layout did not change. The
typical corner is not timed by the ECO stage. The fast setup figure, an
output path to ``corr_data[26]``, stays 55 ps under sign-off and was not
examined. Revision A's stages still time with the flow's extraction, whose
figure for wire-heavy paths is optimistic in the same way.
