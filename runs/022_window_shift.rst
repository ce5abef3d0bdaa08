.. ==========================================================================
.. 022_window_shift.rst : the window's restart, the shift-mode crossings,
..                        and the layouts and sign-off of all six
.. ==========================================================================

Run 022: Window Restart, Shift-Mode Crossings and Six Sign-Offs
===============================================================

Two repairs reach every configuration in one round of layout: shot_ready
no longer rises for one cycle at the end of a clear before row 0 is
filled (rtl/hmc_window.sv, commit d4b2851), and the shift mode times the
hold of the sensor crossings with the clock relation that the tester runs
(constraints, commit 7f8c0bc). hmc, hmc8, hmc8f, hmc8c and hmc8lp were laid
out again from synthesis, and revision B was made again by the ECO stage
from revision A's new layout. Every configuration then ran its whole
sign-off with ``--record`` and the project's own checks in one
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` at commit 6dddd96.
The layouts were built at commit e319779 with ``make final``,
``make hmc8-final``, ``make hmc8f-final``, ``make hmc8c-final`` and
``make hmc8lp-final`` side by side at NUM_CORES=3 (about five minutes
each), and ``make eco NUM_CORES=8``.

Window Restart
--------------

hmc_clear lowered ``clearing`` at the edge at which it raised ``done``,
and the window took that ``done`` as ``restart`` one edge later. In that
cycle the evaluator saw the block released and the window's next_ready
as it stood before the clear, so shot_ready rose for one cycle before row
0 was filled, and a waiting shot was answered as a miss. next_ready is now
low in the cycle of a restart. The locked bench's clear run holds the
case. With the new bench, revision A's old RTL (commit b97dc44) failed the
clear run::

    ERROR 406179.585 ns cycle 48744: packet 3776: tag 1 data 0000000000000000,
          expected tag 0 data 00000000000005fd
    ERROR 411283.548 ns cycle 49356: window fields 0000000000000000,
          expected 0000000000200000

On the new RTL the benches passed: revision A 15 of 15 items, revision B
15 of 15, hmc8 16 of 16, hmc8lp 16 of 16 (``--only lock,design,bench``).

Shift-Mode Crossings
--------------------

The hold cuts of the FIFO pointers, the FIFO entries and the clearing flag
stood in both modes with the reason "unrelated clocks". They now apply in
functional mode alone. shift.sdc gives sens_clk the tester's phase, each
rise 10 ns (a quarter period) ahead of one of clk (waveform 30 ns, 50 ns),
and the crossings keep their bounds. Half a period was tried first: the
scan_en tree to the sensor chain then missed setup by 2.667 ns, because
the tester's 16 ns budget after the clk edge reaches past a sens_clk edge
20 ns later; a quarter period ahead leaves it 30 ns.

``make crossing-hold`` times each crossing group in shift mode with the
views' wires; ``BEFORE=d4b2851`` times the same layout under that commit's
constraints with the crossings' hold cuts taken out. On revision A's
first layout of this run (the crossings read the same on the final one)::

    group           endpoints   hold before       hold after
                                slow     fast     slow      fast
    write_pointer        8     -0.760   -0.329   +29.240   +29.671
    read_pointer         8     +1.638   +0.617   +11.638   +10.617
    entries             32     -0.321   -0.147   +29.679   +29.853
    clearing             1     +1.817   +0.681   +11.817   +10.681

The same on the final layout of every configuration, in ns, is listed in
the following table (before: the old constraints less the hold cuts;
after: the new constraints).

=========  ==============  =======  =======  ========  ========
Level      Group           Before   Before   After     After
                           slow     fast     slow      fast
=========  ==============  =======  =======  ========  ========
hmc        write_pointer    -0.760   -0.329   +29.240   +29.671
hmc        read_pointer     +1.638   +0.617   +11.638   +10.617
hmc        entries          -0.321   -0.147   +29.679   +29.853
hmc        clearing         +1.817   +0.681   +11.817   +10.681
hmc_b      write_pointer    -0.763   -0.330   +29.237   +29.670
hmc_b      read_pointer     +1.640   +0.618   +11.640   +10.618
hmc_b      entries          -0.323   -0.148   +29.677   +29.852
hmc_b      clearing         +1.819   +0.681   +11.819   +10.681
hmc8       write_pointer    -0.498   -0.211   +29.502   +29.789
hmc8       read_pointer     +1.346   +0.498   +11.346   +10.498
hmc8       entries          -0.157   -0.066   +29.843   +29.934
hmc8       clearing         +1.626   +0.595   +11.626   +10.595
hmc8f      write_pointer    -0.678   -0.313   +29.322   +29.687
hmc8f      read_pointer     +1.572   +0.610   +11.572   +10.610
hmc8f      entries          -0.261   -0.151   +29.739   +29.849
hmc8f      clearing         +1.692   +0.656   +11.692   +10.656
hmc8c      write_pointer    -0.668   -0.300   +29.332   +29.700
hmc8c      read_pointer     +1.614   +0.622   +11.614   +10.622
hmc8c      entries          -0.291   -0.151   +29.709   +29.849
hmc8c      clearing         +1.739   +0.664   +11.739   +10.664
hmc8lp     write_pointer    -0.751   -0.338   +29.249   +29.662
hmc8lp     read_pointer     +1.703   +0.657   +11.703   +10.657
hmc8lp     entries          -0.473   -0.244   +29.527   +29.756
hmc8lp     clearing         +1.860   +0.721   +11.860   +10.721
=========  ==============  =======  =======  ========  ========

The sens_clk to clk crossings missed hold by up to 0.763 ns at the slow
corner under the old relation, and have 29 ns or more under the new one.

Nets in Pieces
--------------

The first sign-off of revision A's new layout failed its parasitics check
at every corner on one spare tie net, spare_59_low_1: the router's
database holds it whole, LVS passed, but openroad, reading the DEF as the
sign-off does, extracted it in two pieces, because one path of the net
starts at a point that no earlier path has laid. A plain reroute of the
net gave the same wires. The route step now writes the DEF after the
detailed route, has openroad extract it and list the nets whose drivers
are partly annotated (flow/wire_pieces.tcl), and reroutes those under a
rule of twice the least spacing (flow/drt_post.tcl); revision B's ECO does
the same after its route. It found one net in each of three layouts and
none after one round:

===========  ========================  ==============
Level        Net in pieces             After round 1
===========  ========================  ==============
hmc          spare_59_low_1            0
hmc8         spare_72_low_2            0
hmc8lp       spare_8_low_1             0
hmc8f        none                      (no round)
hmc8c        none                      (no round)
hmc_b (ECO)  none                      (no round)
===========  ========================  ==============

The final DEF of revision A extracted whole in a separate run of
flow/wire_pieces.tcl, and the flow's final timing did not change
(+0.725 / +0.031 ns func, slow setup / fast hold).

Layouts
-------

The flow's final timing of each new layout (extracted, func mode) is
listed in the following table.

=============  ==========  ==========  ==========  ==========
Level          Setup slow  Hold slow   Setup fast  Hold fast
=============  ==========  ==========  ==========  ==========
hmc            +0.725      +0.257      +3.503      +0.031
hmc_b (ECO)    +0.246      +0.263      +3.503      +0.033
hmc8           +0.807      +0.202      +3.411      +0.060
hmc8f          +0.038      +0.212      +2.505      +0.057
hmc8c          +0.732      +0.248      +3.405      +0.056
hmc8lp         +0.688      +0.221      +3.444      +0.058
=============  ==========  ==========  ==========  ==========

Sign-Off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` at commit 6dddd96 ran
the six whole sign-offs one at a time, each followed by the project's own
checks and views, in 128 minutes (17:38 to 19:29 of one session, the
layouts already built). The verdicts were::

    SIGNOFF PASS hmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hmc_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hmc8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hmc8f: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hmc8c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hmc8lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures, written to runs/signoff.csv by the run, are listed in the
following table. Hold over both modes is the func figure in each (equal to
the shift figure in hmc8, hmc8f, hmc8c and hmc8lp).

=====================  =========  =========  =========  =========  =========  =========
Figure                 hmc        hmc_b      hmc8       hmc8f      hmc8c      hmc8lp
=====================  =========  =========  =========  =========  =========  =========
clk period (ns)        8.333      8.333      8.333      7.407      8.333      8.333
Setup, func, slow      +0.751     +0.253     +0.817     +0.088     +0.768     +0.746
Hold, func, fast       +0.033     +0.035     +0.060     +0.057     +0.056     +0.058
Setup, shift, slow     +5.255     +5.255     +5.276     +4.412     +5.412     +5.427
Hold, shift, fast      +0.071     +0.070     +0.060     +0.057     +0.056     +0.058
Synthesis cells        34,073     34,335     37,903     38,088     37,903     33,192
Cell area (um2)        609,468    609,468    666,899    668,316    666,128    630,646
Power (mW)             31.28      31.29      36.92      41.24      36.50      27.39
Static drop (%)        0.197      0.197      0.203      0.240      0.217      0.168
Wire (um)              1,674,435  1,683,116  1,776,057  1,793,373  1,707,106  1,730,944
Mutants, all (%)       93.3       93.3       93.3       93.3       93.3       93.3
Mutants, control (%)   95.0       95.0       95.0       95.0       95.0       100.0
=====================  =========  =========  =========  =========  =========  =========

The DRC ran the kit's 590 main rules with no marker; the kit's extra
rules were left out (``[decks] extra_rules = false``, as a release run
leaves them out at this size). Line and branch coverage were 100% in all
six. The drawn mutants that survived the locked bench were the same in
all six: rtl/hmc_clear.sv:39 and rtl/hmc_evaluator.sv:286 (line 292 in the
patched sources; control draw, not among hmc8lp's survivors), as before, and
rtl/hmc_refresher.sv:135 (issue_keep stuck at 0), which ``make
window-props`` catches (tb/README.rst section 5).

Every own check passed on all six: the routed-netlist proofs (EQUIVALENT),
the stricter antenna deck (0 markers in 31 rules; beside the sign-offs of
hmc8f, hmc8c and hmc8lp, and after the run with ``make antenna-strict``,
``make revb-antenna-strict`` and ``make hmc8-antenna-strict`` for the
other three), scan shift of the eight chains,
reset from X, the floorplan checks, spares (3.07% to 3.09%, reach 92.4 to
96.9 um), clocks at both corners, views with their read-back checks, reset
arrival, the SRAM pin reports, ``crossing-hold`` and ``window-props``;
revision B's ECO checks (ECO 1 29 cells, ECO 2 4 cells, XOR of the 51 base
layers empty, ECO netlist EQUIVALENT); hmc8lp's tb check and output-
register proof. ``check-release-layouts`` found the six layouts equal to
runs/022_layouts.txt.

CI (``.ci/run``) from a clean clone of c5d0e0f with an empty HOME, at its
default 8 threads beside those three antenna decks, passed 26 of 26 steps
in 537 s.

.. image:: 022_routed_hmc.png

The picture is revision A's final layout, drawn by flow/image.tcl at
2.5 um a pixel.
