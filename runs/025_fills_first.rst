.. ==========================================================================
.. 025_fills_first.rst : fills before rewrites, and the layouts and
..                       sign-off of all six
.. ==========================================================================

Run 025: Fills Before Rewrites and Six Sign-Offs
================================================

One repair reaches every configuration in one round of layout: after every
flush the refresher now holds its rewrite search back for a cycle, as it
already held its fill choice, so that a rewrite never goes ahead of the
row that shot_ready waits for (rtl/hmc_window.sv, commit 3c4a991). hmc,
hmc8, hmc8f, hmc8c and hmc8lp were laid out again from synthesis, and
revision B was made again by the ECO stage from revision A's new layout,
with the ECO's grant logic rebuilt (commit 3f94fee). The layouts were
built with ``make final``, ``make hmc8-final``, ``make hmc8f-final``,
``make hmc8c-final`` and ``make hmc8lp-final`` at the default NUM_CORES of
4, two or three side by side (3 to 5 minutes each), and ``make eco``.
Every configuration then ran its whole sign-off with ``--record`` and the
project's own checks in one ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=14`` at commit a1a6d1a, which found the layouts unchanged.

Fills Before Rewrites
---------------------

In the cycle after a flush the window's fill choice is held back, because
its registered order still shows the old rows, but the rewrite search read
the filled flags directly. In the cycle after each window event (and
after any other flush) the patch choice therefore saw no fill and a
filled row, and took one rewrite patch at a row start, with four columns
of height reads, ahead of the fill that shot_ready waits for. With
REFRESH_CTRL = 3 each wait for a row was 11 cycles longer than with it
set to 1. The rewrite search is now held back in that cycle too. The
locked bench's window run holds the case; with it, the old RTL failed on
revision A, revision B and hmc8 alike::

    ERROR 420291.521 ns cycle 50437: row 3 taken 159 cycles after row 2
          with REWRITE set, 148 with it clear
    (the same for rows 4 and 5; hmc8: cycle 47492)

On the new RTL the benches passed: revision A 15 of 15 items, revision B
15 of 15, hmc8 16 of 16 (``--only lock,design,bench``). Run 024 measured
the wait for a row at 147 cycles with REWRITE set or clear.

Revision B's ECO
----------------

On revision A's new layout the evaluator's valid registers of cycles 3 to
6 stand at x = 1,330 to 1,450 um, far from the slot compares (x = 480 to
520 um) and the grant's loads (x = 840 um). The ECO stage places each new
gate on the free spare nearest the centre of the pins that it joins, and
the grant's chain of six gates after the compares followed those
registers out and back. The trials are listed in the following table
(ECO stage, func, slow corner).

=======================================================  ==========  ==============
ECO of revision B                                        Setup (ns)  ECO 1 cells
=======================================================  ==========  ==============
Chain as before (run 022)                                -0.043      29 (27 spares)
Valid registers left out of the spares' centre           -0.019      29 (27 spares)
Tree with mux2 for the ANDs (not kept: over 30 cells)    +0.664      31 (29 spares)
Tree of nand2, a21oi and nor2 (kept)                     +0.587      30 (28 spares)
=======================================================  ==========  ==============

In the kept tree a slot compare passes at most five simple gates to the
new grant: a nand2 for the free slot of each of cycles 2 to 5, a nand2
for each pair, an a21oi that joins cycle 6 to the pair of cycles 4 and 5,
a nand2 with revision A's grant and a nor2 with the pair of cycles 2 and 3.
The valid registers, which switch at the clock edge, stay out of the
spares' centre. The stage's checks passed: the ECO netlist and the routed
netlist EQUIVALENT to revision B's RTL, the XOR of the 51 base layers
empty, ECO 1 30 cells changed (2 loads, 28 spares), ECO 2 4 cells, no net
in pieces, no antenna violation; it added 10,342 um of wire.

Layouts
-------

The flow's final timing of each new layout (extracted, func mode) is
listed in the following table. The route step found one net in pieces on
hmc (spare_29_low_2) and one on hmc8c (spare_28_low_2) and rerouted each,
none after one round; the global routes ended with no overflow.

=============  ==========  ==========  ==========  ==========
Level          Setup slow  Hold slow   Setup fast  Hold fast
=============  ==========  ==========  ==========  ==========
hmc            +0.681      +0.234      +3.475      +0.057
hmc_b (ECO)    +0.587      +0.235      +3.454      +0.057
hmc8           +0.443      +0.178      +3.436      +0.059
hmc8f          +0.099      +0.223      +2.548      +0.064
hmc8c          +0.770      +0.271      +3.429      +0.068
hmc8lp         +0.789      +0.246      +3.365      +0.067
=============  ==========  ==========  ==========  ==========

Sign-Off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` at commit a1a6d1a ran
the six whole sign-offs one at a time, each followed by the project's own
checks and views, in 94 minutes (21:54 to 23:28, the layouts already
built). The verdicts were::

    SIGNOFF PASS hmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hmc_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hmc8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hmc8f: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hmc8c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hmc8lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures, written to runs/signoff.csv by the run, are listed in the
following table. Hold over both modes is the func figure in each.

=====================  =========  =========  =========  =========  =========  =========
Figure                 hmc        hmc_b      hmc8       hmc8f      hmc8c      hmc8lp
=====================  =========  =========  =========  =========  =========  =========
clk period (ns)        8.333      8.333      8.333      7.407      8.333      8.333
Setup, func, slow      +0.681     +0.583     +0.510     +0.152     +0.770     +0.804
Hold, func, fast       +0.053     +0.053     +0.061     +0.064     +0.069     +0.068
Setup, shift, slow     +5.440     +5.440     +5.636     +4.473     +5.415     +5.448
Hold, shift, fast      +0.063     +0.063     +0.061     +0.064     +0.069     +0.068
Synthesis cells        34,203     34,229     37,908     38,194     37,908     33,186
Cell area (um2)        613,496    613,496    664,230    672,054    669,026    636,504
Power (mW)             33.10      33.11      36.45      41.76      37.30      27.65
Static drop (%)        0.222      0.222      0.211      0.247      0.234      0.165
Wire (um)              1,659,951  1,670,275  1,787,911  1,809,830  1,716,882  1,736,564
Mutants, all (%)       93.3       93.3       93.3       93.3       93.3       93.3
Mutants, control (%)   95.0       95.0       95.0       95.0       95.0       100.0
=====================  =========  =========  =========  =========  =========  =========

The DRC ran the kit's 590 main rules with no marker; the kit's extra
rules were left out (``[decks] extra_rules = false``, as a release run
leaves them out at this size). After the run, the DRC group alone ran on
each of the six layouts with the extra rules, from a run-time copy of each
configuration in which signoff/hmc_impl.toml had ``extra_rules = true``
(``signoff run ... --only drc -j 2 --out build/signoff/NAME.extra``, six
side by side, 36 to 40 minutes each). Each ran 862 rules and passed with
no marker (``PASS  drc  3 of 3 items passed``). Line and branch coverage were 100% in all
six. The drawn mutants that survived the locked bench were those of run
022: rtl/hmc_clear.sv:39 and rtl/hmc_evaluator.sv:286 (line 292 in the
patched sources; a control draw, not among hmc8lp's survivors), and
rtl/hmc_refresher.sv:135, which ``make window-props`` catches.

Every own check passed on all six: the routed-netlist proofs (EQUIVALENT),
the stricter antenna deck (0 markers in 31 rules; beside the sign-offs of
hmc8f, hmc8c and hmc8lp, and after the run with ``make antenna-strict``,
``make revb-antenna-strict`` and ``make hmc8-antenna-strict`` for the
other three), scan shift of the eight chains,
reset from X, the floorplan checks, spares (3.06% to 3.09%, reach 92.5 to
96.4 um), clocks at both corners, views with their read-back checks,
reset arrival, the SRAM pin reports, ``crossing-hold`` (sens_clk to clk
hold +28.788 ns or more, clk to sens_clk +10.531 ns or more) and
``window-props``; revision B's ECO checks; hmc8lp's tb check and output-
register proof. ``check-release-layouts`` found the six layouts equal to
runs/025_layouts.txt.

CI (``.ci/run``) from a clean clone of e3030d7 with an empty HOME, at its
default 8 threads, with the three stricter antenna decks above beside it
for its first five minutes, passed 26 of 26 steps in 565 s.

.. image:: 025_routed_hmc_b.png

The picture is revision B's final layout, drawn by flow/image.tcl at
2.5 um a pixel.
