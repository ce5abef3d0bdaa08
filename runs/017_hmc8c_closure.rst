.. ==========================================================================
.. 017_hmc8c_closure.rst : floorplans, closure and sign-off of hmc8c
.. ==========================================================================

Run 017: hmc8c Floorplans, Closure and Sign-Off
===============================================

The compact outline hmc8c (HMC Datasheet, section 16) is hmc8's RTL at
120 MHz in a die of 1,739.04 x 1,084.86 um (1,886,615 um2), against hmc8's
2,096,546 um2 and the limit of 1,886,800 um2. Its plan is
flow/plan_hmc8c.tcl: hmc8's arrangement in a shorter and narrower core,
40 um halos on the SRAM pin edges and 10 um on the others. Three layouts
were made from it with ``make hmc8c-final`` (builds on 4, 8 and 12 threads
of one plan gave the same DEF). Each stage took under a
minute, and a whole layout about four minutes.

Run 017a: First Floorplan
-------------------------

The first floorplan closed at placement and global route. The floorplan
check passed 12 of 12 at a starting utilization of 58.9% (646,427 um2 of
cells over 1,097,578 um2 of rows, target 59 +/- 3). The first global routes
overflowed 924 tracks on 717 gcell edges (hmc8 1,845), the repair
iterations removed them, and the fullest gcell, in the evaluator channel
at (1252.8, 576.0) um, reached 97% of what detailed routing can fill (hmc8
96%). The detailed route ended with 0 violations. Setup at the slow corner
was +0.757 ns at global route and +0.720 ns as extracted, hold at the fast
corner +0.053 ns.

Its whole sign-off (``make signoff-hmc8c SIGNOFF_FLAGS=--record``) failed
one check and was stopped in its DRC::

    FAIL  parasitics   0 of 3 items passed, 1430 s
            fail slow_1p08V_125C: 1 of 43462 loaded nets have no or partial parasitics (unrouted or open?): spare_67_low_0

The net is the tie-low of spare cluster 67, one tie cell and eight spare
inputs. Its route is whole, and the sign-off's LVS of the same layout
passed (12 of 12 items). The sign-off reads the DEF into a database of its
own, and its extraction split the net at a Metal2 junction of five shapes
at (439.20, 1003.38) um (two upright wires, two wrong-way jogs and the via
of the mux's A0 pin): the inverter and mux pins formed one RC tree and the
tie, NAND and NOR pins another. Routed again under a wider rule, or with
the inverter two sites to the west, the junction moved and the same
extraction joined the net. The layout was not kept, for the reason of
run 017c, so no ECO was needed.

The review of section 16 (HMC Design Review, section 7) found that the
flow's macro step, as in hmc and hmc8, keeps cells 40 um off every macro
edge at global placement by soft keep-outs. They cover 136,481 um2 of rows
beyond the halos (12.4%), so global placement fills the rest to 67.3%
(hmc8: 7.1% and 57.4%). The floorplan check now prints these figures as a
note. It also found clk at 763.20 um, not at the middle of the south edge
where section 8.1 places it.

Run 017b: Soft Keep-Outs at 10 um
---------------------------------

A trial set the macro step's soft halo to 10 um, equal to the side halos,
with clk at the middle of the south edge. The placer then filled 58.8% of
the rows, but the first global routes overflowed 2,604 tracks on 2,004
gcell edges, and one track was still over at the end of global routing.
Detailed routing cleaned up and gave +0.659 ns of setup as extracted. A
global route with overflow is not taken to detailed routing by the
project's rule, so the setting was dropped and the flow keeps its 40 um
soft keep-outs for every level. The trial's settings were not committed.

Run 017c: clk at the Middle of the South Edge
---------------------------------------------

Run 017c is 017a with clk at 859.44 um and the reset, scan and test pins
at 759.44 to 959.44 um (commit e346785). It is the signed-off layout. Its
stages are listed in the following table, func mode, setup at the slow
corner and hold at the fast one, the routed stages as sign-off extracts
them. Placement is timed with ideal clocks and its hold at the slow corner
(s).

==============  ==========  ===========  ===========  ===========
Stage           Wires       017a (ns)    017c (ns)    hmc8 (ns)
==============  ==========  ===========  ===========  ===========
Placement       placement   +0.17 (s)    +0.18        +0.15
Clock tree      placement   +0.711       +0.521       +0.689
Global route    global      +0.757       +0.678       +0.754
Final           extracted   +0.720       +0.649       +0.798
Hold, final     extracted   +0.053       +0.073       +0.059
==============  ==========  ===========  ===========  ===========

With clk at the middle the tree is shorter (registers at 1.439 ns slow,
against 1.867 ns in 017a), and the macro branch's first delay buffer took
the lead from above 0.55 ns to 0.320 ns, where the branch stops. On the
final layout the lead is 0.380 ns slow and 0.162 ns fast, inside the clock
check's 0.30 to 0.70 ns. The 2P read of patch_hi loses about 0.09 ns by it
and the refresher's coefficient path is the worst group, with 0.65 ns or
more in every group at 120 MHz::

    u_refresher -> u_refresher                       0.649       239
    u_patch_hi -> u_patch_hi                         0.677        32
    u_evaluator -> u_evaluator                       0.680       332
    u_ingest -> u_ingest                             0.717       297
    u_patch_lo -> u_patch_lo                         0.791        32

Hold is limited by the shot inputs, +0.073 ns (shot_data[33]). The first
global routes overflowed 943 tracks on 723 edges, none was left, and the
fullest gcell, (1267.2, 576.0) um, is at 95%. The layers are listed in the
following table against hmc8's (run 012).

=======  =========  =============  =============
Layer    Resource   hmc8c usage    hmc8 usage
=======  =========  =============  =============
Metal2   116,974    34.3%          33.2%
Metal3   201,541    32.8%          28.5%
Metal4   281,605    22.7%          21.6%
Metal5   423,311    14.6%          12.6%
=======  =========  =============  =============

The detailed route has 1,716,442 um of wire (hmc8 1,789,682 um) and
316,164 vias, and ended with 0 violations (231, 11, 2, then 0). The
sign-off's parasitics check, run alone on 017c before its whole sign-off
(``--only parasitics``), passed 3 of 3.

.. image:: 017_placed_hmc8c.png
   :alt: Placed layout of hmc8c, run 017c

.. image:: 017_routed_hmc8c.png
   :alt: Routed layout of hmc8c, run 017c

Run 017d: Sign-Off
------------------

The whole sign-off of run 017c's layout, with ``--record``
(``make signoff-hmc8c SIGNOFF_FLAGS=--record NUM_CORES=12``, 46 minutes
with the project's checks), ended as follows and wrote hmc8c's rows of
runs/signoff.csv::

    PASS  parasitics   3 of 3 items passed, 2316 s
    PASS  ir           2 of 2 items passed, 2405 s
    PASS  drc          3 of 3 items passed, 2702 s
    SIGNOFF PASS hmc8c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It ran every check with the kit's extra DRC rules (862). Its figures are
listed in the following table against hmc8's (run 012).

=============================  ======================  ======================
Figure                         hmc8 (run 012)          hmc8c (run 017c)
=============================  ======================  ======================
Die                            2,096,546 um2           1,886,615 um2
Setup, func, slow              +0.812 ns               +0.683 ns
Hold, fast, both modes         +0.057 ns               +0.069 ns
Synthesis cells                37,764                  37,764
Cell area                      667,795 um2             667,737 um2
Wire length                    1,789,682 um            1,716,442 um
Power                          37.15 mW                38.33 mW
Static drop, VDD               0.219%                  0.237% (2.85 mV)
Static drop, VSS               0.207%                  0.229%
clk skew (sign-off, typical)   0.100 ns                0.076 ns
=============================  ======================  ======================

The worst VDD drop lies at (1717.87, 499.45) um, in the strip east of the
last VDD strap. Power rose 3.2% with the same RTL and workload, 1.2 mW of
it in the clock and macros (clock 8.03 mW).

The project's own checks on the same layout, run by ``make signoff-hmc8c``,
all passed, as listed in the following table.

=================================  =========================================================
Check                              Result
=================================  =========================================================
``make hmc8c-equiv-final``         EQUIVALENT, placed netlist against the RTL and routed
                                   against placed, in seconds
``make hmc8c-antenna-strict``      0 markers in 31 rules
``make hmc8c-scan-sim``            8 of 8 chains (603 or 604 flip-flops on clk, 544 on
                                   sens_clk)
``make hmc8c-xcheck``              7 of 7 on the RTL and 7 of 7 on the routed netlist
``make hmc8c-check-floorplan``     12 of 12, 58.9% (note: 67.3% beyond the soft keep-outs)
``make hmc8c-check-spares``        3.07% of 667,737 um2, every row point within 93.8 um
``make hmc8c-check-clocks``        5 of 5 at each corner: clk skew 0.074 ns slow and
                                   0.047 ns fast, lead 0.380 ns slow and 0.162 ns fast
``make hmc8c-views``               every check passed; slack against the sign-off in
                                   ``doc/integration.rst`` section 7.5
``make hmc8c-reset-arrival``       shot_ready 3.707 to 4.099 ns, corr_valid 4.987 to
                                   5.514 ns after rst_n at the slow corner
``make hmc8c-macro-pins``          every SRAM pin class timed, lead 0.380 ns
``make hmc8c-early``               SIGNOFF PARTIAL, 4 passed, on the placed layout
=================================  =========================================================

Run 017c's layout was built twice, on 4 and on 12 threads, into two
folders, and the two DEF files were equal. The views read hold 3 ps
above the sign-off at the fast corner and 14 ps at the slow one, whose
cause was not traced (``doc/integration.rst`` section 7.5).
