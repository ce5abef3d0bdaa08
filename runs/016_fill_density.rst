.. ==========================================================================
.. 016_fill_density.rst : metal fill and density of the final layouts
.. ==========================================================================

Run 016: Fill and Density
=========================

The fill view and the density call of this run were withdrawn later, and
``make fill``, ``make check-density`` and their scripts have been removed.
The fill drew on TopMetal2 (28% after fill), which belongs to the chip
because the block's grid ends on TopMetal1. With TopMetal2 left empty the
kit's density deck fails rule TM2.c (25%) on any block, and the kit allows
no waiver, so density is checked by the chip after its own fill over the
whole die. The sign-off can run the same density rules, which the
project's own call duplicated. Every configuration is now handed off
unfilled (HMC Integration Notes, section 10). The record below is kept as
measured. It shows that the block's layers, Activ to TopMetal1, can be
filled to the kit's minimum densities. Its TopMetal2 figures are of no use
to the chip, which owns that layer.

The sign-off's DRC leaves the kit's density rules out, so the final GDS of
each configuration had never been filled or checked for density. The
kit's density deck, run on hmc8f's final GDS of release 1.2, fails with 41
markers (``make hmc8f-check-density DENSITY_GDS=build/hmc8f/final/hmc.gds``,
exit 2). Every metal layer lies far under its minimum, Metal1 to Metal5 at
12.7 to 26.6% against 35%, with every 800 x 800 um window of Metal2 to
Metal5 under 25%. Activ is at 31.4% against 35%, and the top metals at
5.8% and 0% against 25%. GatPoly passes at 19.1%.

``scripts/fill.py`` writes a copy of the final GDS with fill
(``make fill``, build/LEVEL/fill/hmc_fill.gds). Rectangles go on the
kit's filler datatype (22) of Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, in one cell a layer below a cell hmc_fill, so that the chip can
remove any layer's fill as a whole. Every width, space and clearance is
read in place from the kit's rule values. Fill keeps out of the SRAM
outlines and the block's pins, and the final GDS is never written.
``make check-density`` runs the kit's density deck on the filled GDS and
fails on any marker or on a missing or cut-off report. The densities
after fill are listed in the following table (global, in percent).

==========  =======  =======  =======  ============
Layer       hmc      hmc8     hmc8f    Limit
==========  =======  =======  =======  ============
Activ       40.59    40.32    40.33    35 to 55
Metal1      48.21    48.08    48.11    35 to 60
Metal2      40.12    39.53    39.90    35 to 60
Metal3      41.88    41.83    41.53    35 to 60
Metal4      49.85    49.26    49.27    35 to 60
Metal5      45.03    45.71    44.51    35 to 60
TopMetal1   33.10    33.85    33.85    25 to 70
TopMetal2   27.39    28.06    28.06    25 to 70
==========  =======  =======  =======  ============

All three pass the density deck with 0 markers. The lowest window is
Metal2 of hmc8f at 33.7% against 25%. ``make fill check-density`` took
23 minutes on 4 threads for hmc, about 7 of them the fill. The kit's main
DRC deck on hmc8f's filled GDS gave only 16 off-grid markers on Metal1
pins inside the kit's SRAM cell RM_IHPSG13_1P_BLDRV, none at a fill shape,
and its fill and off-grid tables gave the same 2,048 markers with and
without fill. The kit's extra-rules deck, which holds the fill width and
space rules, was stopped after 24 minutes without a result. A scratch
check of the fill against the rule values, which are stricter than that
deck's, found no shape under width or space, none too close to drawn
shapes and none over a macro or pin.

Not run or open: timing with fill (the floating fill adds coupling that
the signed-off figures do not hold), the extra-rules deck, revision B's
GDS, and fill in CI or in ``make signoff``. The deck measures density
over the block's extent, since the block has no boundary layer, so the
chip's windows differ. TopMetal2 is filled over the whole block outside
the macros, so a chip that routes TopMetal2 over the block must remove
cell hmc_fill_TopMetal2 there and fill that layer itself.
