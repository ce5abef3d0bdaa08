.. ==========================================================================
.. 020_hmc8lp_closure.rst : clock gating, closure and sign-off of hmc8lp
.. ==========================================================================

Run 020: hmc8lp Clock Gating, Closure and Sign-Off
==================================================

The low-power grade hmc8lp (HMC Datasheet, section 17) is hmc8 in its
outline, pins and floorplan with 51 more clock gates on registers that
hold, at no more than 33.4 mW on the workload. The run was made at commit
1528a69 with ``make hmc8lp-final NUM_CORES=8`` and signed off at commit
4fd1e8c with ``make signoff-hmc8lp SIGNOFF_FLAGS=--record NUM_CORES=10``.
The whole layout took about seven minutes. One attempt met the goal.

Cause and Fix
-------------

hmc8's sign-off (run 018) put 15.72 of its 37.15 mW in the registers and
6.83 mW in the clock tree, and 2,070 registers held their value in more
than 98% of the cycles while their clock ran. Only 41% of the registers sat
behind the three existing gates. The fix is hmc8lp/rtl.patch: each group
of holding registers gets an instance of hmc_clock_gate whose enable is
its load condition, and test_mode as the test enable. The groups are the
evaluator's lanes (7 gates), its input, decode, memory request and output
registers (5), the delay registers by load cycle (21, inside the array's
gate), the refresher's column buffer, column transforms and write data
(3), the ingest's stages and packet word (7) and the read data at every
SRAM (8). The expected and measured savings of each group are listed in
the datasheet's section 17.4.

Power
-----

The estimate of ``make hmc8lp-power-estimate`` read 24.72 mW on the
placement and 29.19 mW on the global route, against 30.42 and 36.68 mW for
hmc8 at the same stages. The sign-off's power check of the routed layout
(``signoff run signoff/hmc8lp.toml --only power``, then the whole
sign-off) read 27.696 mW. Its groups are listed in the following table
against hmc8's, in mW.

=============  ======  ======  ======
Group          hmc8    hmc8lp  Change
=============  ======  ======  ======
Clock network  6.828   4.982   -1.846
Registers      15.720  8.623   -7.097
Combinational  4.126   3.623   -0.503
Macros         10.470  10.468  -0.002
Total          37.145  27.696  -9.449
=============  ======  ======  ======

The units are listed in the following table, in mW, from
``make power-breakdown`` on both sign-offs.

==============================  ======  ======
Unit                            hmc8    hmc8lp
==============================  ======  ======
Evaluator, without the array    6.595   3.455
Multiply-add array              3.623   3.009
Refresher                       3.869   2.386
Patch macros                    8.908   8.776
Ingest                          2.882   1.457
FIFOs                           0.667   0.667
Fitter and height banks         2.035   1.812
Spares                          0.466   0.466
Clock tree buffers              6.821   4.847
Others                          1.279   0.820
==============================  ======  ======

Stages
------

The stages are listed in the following table, timed as sign-off extracts
them from the detailed route on.

==============  ==========  ========  =========  =========  =============
Stage           Wires       WNS (ns)  Hold (ns)  Overflow   Cell area um2
==============  ==========  ========  =========  =========  =============
Placement       placement   -0.70     -0.60 (s)  n/a        610,579
Clock tree      placement   +0.740    +0.100     n/a        629,204
Global route    global      +0.731    +0.099     0          635,262
Final           extracted   +0.800    +0.061     0 DRC      635,273
Sign-off        sign-off    +0.836    +0.062     0 DRC      635,272
==============  ==========  ========  =========  =========  =============

Placement hold is with ideal clocks, at the slow corner (s). The first
global routes overflowed 2,077 tracks (hmc8 1,845) and none was left; the
fullest gcell, (777.6, 216.0) um, reached 94% of what the detailed router
can fill. Synthesis gave 32,083 cells and 494,591 um2 (hmc8 36,138 and
532,395), and the routed layout 1,733,351 um of wire (hmc8 1,789,682).

.. image:: 020_routed_hmc8lp.png

The picture is the final layout (``flow/image.tcl``, 2.4 um a pixel).

Sign-Off and Checks
-------------------

The whole sign-off ended as follows::

    PASS  power        4 of 4 items passed, 2632 s
    figures: ... power_mw=27.696 ... setup_slack_ns=0.836 hold_slack_ns=0.062 ir_drop_pct=0.170
    SIGNOFF PASS hmc8lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the final layout passed: the routed-netlist
proof (placed against the RTL and routed against placed, EQUIVALENT in
seconds), the stricter antenna deck (0 markers in 31 rules), the tb check,
the output-register proof, scan shift of all eight chains, reset from X
(7 of 7 on the RTL and the netlist), the floorplan check (12 of 12, chains
of 604 to 605 flip-flops), spares (3.06% of the cell area, every row point
within 96.7 um), clocks at both corners (skew 0.139 ns slow and 0.073 ns
fast, 54 gates with 3,560 registers behind them, worst branch mean
+0.071 ns off the free registers, macro lead 0.535 ns slow), the views
(every check passed), reset arrival (shot_ready 5.89 ns after rst_n at
the slow corner) and the SRAM pin report. The static drop was 0.170%.

The checks ran after the sign-off and found a changed make include among
the synthesis inputs, so the stages were built again from synthesis before
them. The rebuilt DEF has the same digest as the DEF that was signed off
(c817aa37...), and the GDS was streamed again from it with new dates; the
GDS was not compared with the signed-off one.

Not run: a second attempt (the goal was met), downsizing on paths with
margin, and a proof of hmc8lp's RTL against hmc8's (three runs of the
equivalence checker stayed undecided; the output-register proof and the
bench stand for it, datasheet section 17.5).
