.. ==========================================================================
.. 006_revision_b.rst : revision B by two metal-only ECOs
.. ==========================================================================

Run 006: Revision B
===================

Revision B was made from the final layout of run 005 by ``make eco``
(flow/eco.tcl, 20 s), which finds every connection point and the nearest
free spare of each function by query, connects them, routes the touched
nets incrementally with metal bridges for antennas and no diode, and
writes the layout, netlist and GDS of revision B. The spares used are
listed in the following table, with their places in um.

======  =========================  ==================  ======================================
ECO     Cell                       Place               Role
======  =========================  ==================  ======================================
1       spare_27_inv_1_0, _1_2     (904.32, 461.16)    start slot bit 0, inverted and buffered
1       spare_37_inv_1_0, _1_1     (1126.56, 604.80)   start slot bit 1, inverted and buffered
1       10 mux2 of clusters 27,    x 890 to 1138,      slot bit differs, cycles 2 to 6
        28, 36, 37                 y 465 to 612
1       5 nor2 of clusters 27,     as above            slot equal, cycles 2 to 6
        28, 36, 37
1       5 nand2, 2 a21oi of        as above            valid and equal, and the AND chain
        clusters 27, 28, 37
1       spare_36_mux2_1_0          (972.00, 601.02)    new start grant, with revision A's
2       spare_45_a21oi_1_0         (593.76, 733.32)    COUNT_SAT held unless cleared
2       spare_45_mux2_1_2          (579.36, 744.66)    COUNT_SAT set
2       spare_45_flop              (589.44, 748.44)    COUNT_SAT register
======  =========================  ==================  ======================================

ECO 1 changes 29 cells (27 spares and the grant's two loads in the
refresher) and ECO 2 four (three spares and u_regs.u_count_sat_keep), each
within 30 (``make eco-cells``: 40,491 instances before and after, 0 added,
removed or of another cell, 33 with other connections, each in one ECO's
list). The ECO touched 70 nets, whose wire went from 1,911 um to
10,225 um, and the block's wire grew by 8,315 um to 1,691,764 um.
``check_antennas`` and the router ended with no violation.

The flow's timing before and after, with its extraction, is listed in the
following table (worst slack in ns).

=====  ======  =============  =============
Mode   Corner  Setup          Hold
=====  ======  =============  =============
func   slow    0.783 / 0.696  0.215 / 0.216
func   fast    3.515 / 3.516  0.063 / 0.063
shift  slow    5.484 / 5.484  0.215 / 0.216
shift  fast    6.989 / 6.989  0.063 / 0.063
=====  ======  =============  =============

The slow setup path now runs from the refresher's slot register through the
ECO's compare chain to the refresher's patch data.

The project's checks on revision B pass (``make revb-checks``, 6 of 6): the
routed netlist is proved equal to the patched RTL with scan_en at 0
(``make equiv-eco``, seen to fail on revision A's netlist and on one with
two slot bits swapped), every chain shifts (8 passed), no control output
is unknown after reset (7 passed on the patched RTL and the netlist), the
clock check passes at both corners, and the base-layer XOR
(``make xor-base``) is empty on all 51 base layers of the kit's layer map
(it failed on a copy with one NAND2 moved by one site). The stricter antenna
deck found no marker in 31 rules (``make revb-antenna-strict``), and the
views were written and read back (``make views-b``, setup +0.345 ns at the
slow corner read back from the views).

The whole sign-off (``signoff run signoff/hmc_b.toml -j 8 --record``, 24
minutes) gave the verdict below. The frozen figures are 0 cells added,
removed, moved or resized and 71 nets rerouted; ports, placement, clock
tree, base layers, pins, pin order, outline and the layers above Metal5
are unchanged::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS hmc_b: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off's figures are setup +0.436 ns at the slow corner, hold
+0.063 ns at the fast corner, 31.3 mW and 0.21% of static drop. The
picture of the final layout is 006_routed_b.png.
