.. ==========================================================================
.. 019_views_hold.rst : hold of the views against the sign-off's
.. ==========================================================================

Run 019: Hold of the Views against the Sign-Off's
=================================================

The views of hmc8c read hold 14, 8 and 3 ps above the sign-off's at the
slow, typical and fast corners, and those of hmc8 3 and 2 ps above at the
slow and typical corners (HMC Integration Notes, section 7.5). The run
traced the difference on the release 1.3 layouts (run 018) and changed no
layout, view or script of the flow.

Method
------

The sign-off's worst hold endpoints at each corner were timed again with
the flow's timer and with the sign-off's, with the views' constraints
(hmc_func.sdc) and with the sign-off's (mode.sdc and ports.sdc of its
timing folder), and with the views' SPEF and the sign-off's parasitics, one
part swapped at a time. The runs reproduce both sides of the table, for
example +0.2545 ns against +0.2414 ns on hmc8c at the slow corner. Every
worst hold path of the two layouts is a shot input into its evaluator
register, so all of them cross the block's boundary. The parts are listed
in the following table, in ps, where a positive figure puts the views
above the sign-off.

======  ======  ==========  =====  =====  ===========
Layout  Corner  Difference  Timer  Wires  Constraints
======  ======  ==========  =====  =====  ===========
hmc8    slow    +2.9        -1.0   +4.6   -0.7
hmc8    typ     +2.0        -0.8   +2.3   +0.5
hmc8    fast    +0.1        -0.3   +0.8   -0.4
hmc8c   slow    +13.1       -0.7   +13.5  +0.3
hmc8c   typ     +7.7        -0.5   +7.9   +0.3
hmc8c   fast    +3.9        -0.3   +4.4   -0.2
======  ======  ==========  =====  =====  ===========

Cause
-----

The wires account for the difference. On hmc8c, shot_data[33] runs on
Metal5 and for 292 um on Metal4 across its preferred direction, at
y = 527.52 um, directly above shot_data[32], which runs 465 um on Metal3 on
the same track. The views' extraction gives each of the two nets 7 to
8 fF more than the sign-off's (44.4 against 37.5 fF and 50.5 against
42.5 fF at the typical corner), with equal resistance (406 and 287 ohm).
Three more stacked pairs of shot inputs read 4 to 6 fF more. At the slow
corner the port stage of shot_data[33] then reads 8.8 ps and its input
buffer 4.4 ps slower. Over all nets the views' extraction reads 1.8% more
capacitance than the sign-off's on hmc8c and 1.6% more on hmc8. None of
the extraction's settings that were tried (the extraction version, the
context depth, the coupling model and threshold, the resistance limit and
the LEF resistance) brought these nets to the sign-off's values.

The chip reads the boundary from the timing models, whose hold arcs
contain no reference register. Each model was written again from the
sign-off's SPEF with the same commands, and the views' model written the
same way from its own SPEF came out equal byte for byte. The arcs of the
two models were compared at every table point with data transitions up to
0.5 ns. The views' models are optimistic for hold by up to the amounts of
the following table, in ps.

==============  ====  ====  ====  =============
Layout          Slow  Typ   Fast  Worst pin
==============  ====  ====  ====  =============
hmc, inputs     15.5  9.1   5.2   shot_data[25]
hmc_b, inputs   15.9  9.4   5.4   shot_data[25]
hmc8, inputs    28.6  16.0  9.6   shot_data[1]
hmc8f, inputs   32.3  20.4  10.6  scan_in[0]
hmc8c, inputs   14.7  9.0   4.9   shot_data[5]
hmc8c, outputs  9.1   5.1   2.8   shot_ready
==============  ====  ====  ====  =============

The outputs of the other four layouts read at most 1.4 ps optimistic.
The model writer left the constraints' clock hold uncertainty and a
source latency out of the models (two trial models with them came out
equal to the shipped one), so no margin can be written into the views by
their constraints.

Outcome
-------

The difference is bounded and stated, not removed: the chip keeps 33 ps
at the slow corner, 21 ps at the typical corner and 11 ps at the fast
corner on top of its own hold uncertainty at every input and output of
the block (HMC Integration Notes, section 7.5). A fix needs an extraction
that matches the sign-off's on stacked wires, or views written from the
sign-off's parasitics. The comparison used scratch scripts that are not
kept in the project. Shift-mode views were not compared, and the sign-off's
timer was not run on the views' models (the two timers agreed within 1 ps
on the same inputs).
