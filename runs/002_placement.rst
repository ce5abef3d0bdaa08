.. ==========================================================================
.. 002_placement.rst : first placements of the full design
.. ==========================================================================

Run 002: First Placements
=========================

The full RTL was taken through synthesis, floorplan, scan swap, spares,
global placement, chain stitching and detailed placement (``make place``).
Timing is reported at the slow corner in func mode with ideal clocks, 5%
derate and 0.25 ns uncertainty, before clock tree synthesis and timing
repair (``build/hmc/place/timing.txt``).

The three placements are listed in the following table.

=====  ========  ==========  ==================  =========  =========  ===========
Step   NUM_MAC   Core (um)   Utilization         WNS (ns)   TNS (ns)   Worst path
=====  ========  ==========  ==================  =========  =========  ===========
a      8         1810x1130   52.2%               -1.39      -18.07     refresher request to fitter arbitration
b      6         1810x1130   47.9%               -1.02      -4.14      refresher row transform
c      6         1754x1096   53.2%               +0.18      0.00       fitter row_edge
=====  ========  ==========  ==================  =========  =========  ===========

In step a the refresher drove its height requests from the patch address
through the fitter's bank arbitration into the fitter's edge flags, about 28
gate levels. The refresher was rewritten with registered requests before step
b. In step b the worst path ran from k_load through the row transform into
patch_wdata::

    u_refresher.k_load[0]/Q       0.405
    ... 32 gate levels            7.061
    u_refresher._11260_/Y         8.248   (98 fF, 1.48 ns slew)
    u_refresher.patch_wdata[62]/D 8.666   slack -1.020

The row transform added two terms, then doubled the pair and summed five
terms, which is two carry-propagate adders in series. It now forms all seven
terms of each row of M6 at once, so each coefficient is one carry-save tree
and one adder (rtl/hmc_refresher_row.sv), and the slack became +0.16 ns.

Six units left the cells at 587,154 um2, and the outline of step b started at
47.9%. The core was resized for 53% (flow/floorplan.tcl) and the west
channels narrowed by three rows each, which gives step c. Every check of
``make check-floorplan`` passes there, and the worst setup path is
u_fitter.row_edge[1] at +0.18 ns. Hold into the patch macros misses by
0.50 ns before the clock tree (A_DIN), which the tree and hold repair must
cover (finding R14).

Not run: clock tree synthesis, timing repair, routing and the fast corner.

.. image:: 002_placed.png
