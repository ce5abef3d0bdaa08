.. ==========================================================================
.. 014_hmc8f_closure.rst : closure and sign-off of the speed grade hmc8f
.. ==========================================================================

Run 014: hmc8f Closure and Sign-Off
===================================

The speed grade hmc8f (specification section 15) was taken from hmc8's
sources to GDS by ``make hmc8f-final`` (6 threads), with clk at 7.407 ns
in synthesis, repair and timing, the crossing bound at 7.0 ns, and every
routed stage timed as sign-off extracts it (flow/extraction.tcl). Outline,
pins, macro places, grid and spare plan are hmc8's. Two flow runs were
made, and the second was signed off.

Starting Point
--------------

hmc8's final layout timed at 7.407 ns (``make hmc8f-retime FROM=build/hmc8``)
missed setup by 0.128 ns (TNS -1.653 ns) in the 2P port B reads of
patch_hi and patch_lo, the read of acc0 and the evaluator's product paths.
Its ten worst path groups are listed in section 15.2 of the specification.
The reads miss for want of clock lead, the product paths for want of logic
speed, so the first run raised the macro clock lead and synthesized at the
new period.

Run 014a: Lead 0.75 ns, Synthesis at 7.407 ns
---------------------------------------------

Synthesis at 7.407 ns gave 36,467 cells (1,628 of them buffers that the
flow removes), 537,080 um2, against 36,138 and 532,395 um2 at 8.333 ns.
The faster adders took the accumulator's write-data paths from +0.203 to
+0.900 ns despite the larger lead. The macro branch got one delay buffer
and a lead of 0.705 ns (0.273 ns at the fast corner). The final layout was
+0.046 ns setup and +0.057 ns hold (func, fast), +0.051 ns hold in shift
mode, and a sign-off run of its slack and electrical checks
(``--only slack,electrical``) read +0.114 ns and +0.051 ns with both
passing. The worst group was the evaluator's product path from a delay
register to unit 6 (u_evaluator.u_array.g_hold[6].g_used.store[3] to
g_unit[6].u_mac.product[33]), one multiplier and adder of 6.1 ns in 38
cells, which the lead does not reach::

    u_evaluator -> u_evaluator                       0.046       559
    u_patch_hi -> u_patch_hi                         0.143        32
    u_patch_lo -> u_patch_lo                         0.159        32
    u_refresher -> u_refresher                       0.186       371
    u_ingest -> u_ingest                             0.252       194

Two causes were then addressed. The repair after the tree rebuilds cones of
logic with its pin swaps (RSZ-9903), which makes the routed-netlist proof
slow (tools/README.rst section 4), and the repairs aimed at zero setup
slack on estimated wires, which left the product paths at +0.046 ns once
extracted.

Run 014b: No Pin Swaps, 0.05 ns Setup Margin
--------------------------------------------

The second run, from the same placement, sets ``SKIP_PIN_SWAP=1`` and
``SETUP_SLACK_MARGIN=0.05`` for hmc8f alone (``HMC8F_REPAIR`` in the
Makefile). The product paths rose to +0.154 ns, and the worst group is now
the refresher's coefficient path (k_load to patch_wdata) at +0.090 ns::

    u_refresher -> u_refresher                       0.090       358
    u_evaluator -> u_evaluator                       0.154       571
    u_patch_hi -> u_patch_hi                         0.160        32
    u_patch_lo -> u_patch_lo                         0.169        32
    u_ingest -> u_ingest                             0.252       196

The stages are listed in the following table, func mode, setup at the
slow corner and hold at the fast one, as sign-off extracts the routed
stages and on the flow's estimates before.

==============  ==========  ===============  ===============  =================
Stage           Wires       Setup 014a (ns)  Setup 014b (ns)  Hold 014a/b (ns)
==============  ==========  ===============  ===============  =================
Placement       placement   -0.63            -0.63            -0.46 (s)
Clock tree      placement   +0.079           +0.108           +0.100 / +0.100
Global route    global      +0.119           +0.151           +0.090 / +0.077
Detailed route  extracted   +0.046           +0.090           +0.057 / +0.057
Final           extracted   +0.046           +0.090           +0.057 / +0.057
==============  ==========  ===============  ===============  =================

Placement is timed with ideal clocks, so the SRAM reads there miss by the
lead they get later, and its hold is at the slow corner only (s). Shift
mode's hold at the fast corner is +0.051 ns (014a) and +0.049 ns (014b).
The global route of 014b had no overflow, Metal2 at 31.3%, and its
tightest gcell at 94% of what detailed routing can fill. The lead of 014b
is 0.688 ns at the slow corner and 0.263 ns at the fast one, against the
registers' mean arrival of 1.836 ns (slow).

Hold is limited, as in hmc and hmc8, by the shot inputs (+0.057 ns at
shot_data[31]), whose budget does not depend on the period.

Sign-Off
--------

The whole sign-off of run 014b's final layout with ``--record`` is given
below.

    SIGNOFF PASS hmc8f: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It ran every check with the kit's extra DRC rules and wrote hmc8f's row
of runs/signoff.csv. Its figures are listed in the following table.

=============================  ==============================
Figure                         hmc8f (run 014b)
=============================  ==============================
clk period                     7.407 ns
Setup, func, slow              +0.161 ns
Hold, func, fast               +0.057 ns
Hold, shift, fast              +0.050 ns
Shot interval                  4 cycles, 29.628 ns
Latency                        28 cycles
Synthesis cells                38,095
Cell area                      668,824 um2
Power                          41.27 mW (macros 11.78 mW)
Static IR drop                 0.25% (3.0 mV)
Longest set_max_delay          7.0 ns
=============================  ==============================

The project's own checks on the same layout, run by
``make signoff-hmc8f``: the routed-netlist proof (placed netlist against the
RTL, then routed against placed) EQUIVALENT in seconds, the stricter
antenna deck 0 markers in 31 rules, scan shift 8 of 8 chains, reset from X
7 of 7 on the RTL and on the netlist, the floorplan check and the spares
(3.09% of 668,824 um2, every row point within 95.8 um), and the clock
check 5 of 5 at both corners (clk skew 0.093 ns slow and 0.046 ns fast,
macro lead 0.263 ns fast). The views were still being written when this
record was written, and their slack against the sign-off is not yet in
the integration notes.
The measured power is 11% above hmc8's 37.15 mW, against the 12.5% of the
clock, and the drop 0.25% against the limit of 3%.
