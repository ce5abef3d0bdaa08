.. ==========================================================================
.. 003_route.rst : clock tree, routing, final layout and first sign-off
.. ==========================================================================

Run 003: Clock Tree, Routing and the First Sign-Off
===================================================

The placed design was taken through the new stages ``make cts``, ``make
route`` and ``make final``, and the final DEF and GDS went through one whole
sign-off (``signoff run signoff/hmc.toml``). The RTL is that of commit
570da80, which changed the refresher after run 002, so the placement was
made again. Flow timing comes from ``flow/report.tcl``, one corner a session
with the flow's nominal RC, placement wires after the tree, global-route
wires before the detailed route and extracted wires after it.

Clock tree
----------

The register tree is built with a skew bound of 0.15 ns, clusters of 8 and
buffers up to 300 um apart. The earlier distance of 100 um is below the
least that the tree builder takes (151.2 um), and with the bound that tree
grew to 26 levels. The trials on the placement of run 002 c are listed in
the following table.

=================  ==========  ======  ===================  =========  ========
Distance (um)      Skew bound  Levels  Latency (ns)         Tree skew  Buffers
=================  ==========  ======  ===================  =========  ========
151.2 (least)      0.15        22-26   2.21-2.26            56 ps      885
not given          0.15        6-7     1.32-1.40            74 ps      652
200                0.10        15-19   1.70-1.76            64 ps      817
300                0.15        10-13   1.31-1.36            47 ps      663
=================  ==========  ======  ===================  =========  ========

The ten macro clock pins are taken off the register tree before it is built
(``flow/cts_pre.tcl``). A branch from the clk port net then gets its own
tree of 20 buffers, and buffers are added at its root until the macros'
mean arrival is no more than 0.55 ns ahead of the registers' mean at the
slow corner (``flow/macro_clock.tcl``). Two were needed here. sens_clk has a
tree of 82 buffers on 544 flip-flops, and scan_en reaches its 4,408 enables
through 775 nets of fanout 8 or less. The arrivals of the final layout are
listed in the following table.

======  ===============  ===========  =========  =============
Corner  Registers (ns)   Macros (ns)  Lead (ns)  sens_clk (ns)
======  ===============  ===========  =========  =============
slow    1.656            1.120        0.537      0.612
fast    0.700            0.487        0.213      0.260
======  ===============  ===========  =========  =============

Hold repair with a margin of 0.1 ns added 93 buffers after the tree and 25
at the global route. Hold into the macros (finding R14) is met at both
corners: the worst is u_patch_hi.u_macro/B_ADDR[3] at +0.255 ns (slow) and
+0.073 ns (fast).

Faults found on the trial layouts
---------------------------------

Three faults were found on trial layouts of the earlier RTL and mended in
the flow before this run.

The first detailed route ended with 611 spacing markers on Metal5, all
between supply shapes::

    violation type: Metal Spacing
        srcs: net:VDD
        bbox = (65.8150, 189.3100) - (67.7450, 189.4900) on Layer Metal5

The Metal5 straps sat 5.26 rows above the core edge, so each strap edge came
0.18 um from the Metal5 pad of the rail's via stack under a TopMetal1 strap,
against 0.21 um allowed. The strap offset is now 20.79 um (5.5 rows), which
puts every strap in the middle of a row, about 1.1 um from both rails
(``flow/pdn.tcl``).

The platform's tracks lie at 0.42 um in x and 0.48 um in y on Metal1 to
Metal5, while the cells' pins lie on 0.48 um in x and 0.42 um in y.
``flow/tracks.tcl`` lays them on the pins' grid, and the north and south pins
are placed on the 0.48 um grid (``flow/pins.tcl``). The first pass of the
detailed route then left 233 violations instead of 868.

The scan_en tree gave each buffer and its output net the same name, which
Verilog refuses. Sign-off could not read the final netlist for power and
drop, and 494 nets carried no parasitics::

    ERROR power  ... ERROR: Cannot add cell `\scan_en_tree_0_1' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 494 of 39774 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_0_1, ...

The nets are now named ``scan_en_LEVEL_INDEX`` (``flow/scan_stitch.tcl``).

Stages
------

The stages are listed in the following table. WNS is the worst setup slack,
area counts the standard cells without fill, and time is the wall time of
each make target on 4 threads, reports and picture included.

===============  ==========  =========  ==========  ==========  ==========  ========  =====  ===========  ========
Stage            Setup slow  TNS slow   Hold slow   Setup fast  Hold fast   Overflow  DRC    Area (um2)   Time (s)
===============  ==========  =========  ==========  ==========  ==========  ========  =====  ===========  ========
Placement        +0.08       0.00       -0.53       not run     not run     not run   n/a    590,074      18
Clock tree       +0.748      0.000      +0.264      +3.340      +0.101      n/a       n/a    604,190      29
Global route     +0.788      0.000      +0.279      +3.468      +0.096      0         n/a    606,821      (route)
Detailed route   +0.817      0.000      +0.249      +3.491      +0.070      0         0      606,843      27
Final            +0.817      0.000      +0.249      +3.491      +0.070      0         0      606,843      27
Sign-off         +0.787      0.000      +0.254      +3.530      +0.064      n/a       0      606,842      1,108
===============  ==========  =========  ==========  ==========  ==========  ========  =====  ===========  ========

The placed timing has ideal clocks (``flow/timing.tcl``). Run 002 counted
the placed cells as the floorplan check does, which gives 587,026 um2 for
this placement. The global route began with 1,729 tracks of overflow on
1,100 gcell edges and ended with none after three rounds. Its fullest gcells
(604.8, 288.0) to (633.6, 316.8) are at 95%, at the east side of height3
where the fitter channel opens. The worst setup paths are the macro reads,
as planned: u_ingest.u_acc0.rdata[0] at +0.817 ns in the flow and +0.787 ns
at sign-off, which extracts with 12% more capacitance at the slow corner.
The detailed route left no violation after it had cured 76 antenna faults
with 75 jumpers and 4 diodes, and the global route had put 5 diodes in. Fill
is 49,477 plain fill cells. The GDS is streamed with the platform's layer
map, and every pin shape of the top lies on drawn metal of its layer.
Sign-off counts 40,219 placed cells, 61.4% of the core with the macros, and
1,663,670 um of signal wire.

Sign-off
--------

Every check passed but ``record``, so the verdict is the following line.

::

    SIGNOFF FAIL hmc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hmc: run once with --record, and commit it

The first whole run has no earlier figures to be held to. ``hmc:record:run``
is listed in signoff/pending until the layout is accepted and recorded. Some
of the passing lines are the following.

::

    pass setup/func/slow_1p08V_125C : 0.7873 ns (at least 0), u_ingest.u_acc0.u_macro/A_DOUT[0] to u_ingest.u_acc0.rdata[0]$_DFFE_PP_/D
    pass hold/func/fast_1p32V_m40C : 0.064003 ns (at least 0), shot_data[47] to u_evaluator.in_data[47]$_DFF_P_/D
    pass port_skew/func/slow_1p08V_125C/clk : 0.050833 ns (at most 0.5), spare_2_flop/CLK at 1.669, mean 1.719; 0 of 139 port registers over
    pass slew/func/typ_1p20V_25C : 53.281 ps (at most 150), u_evaluator.u_array.g_unit[2].u_mac.result[8]$_DFF_P_/CLK; 0 of 4408 pins over
    pass drop/VDD : 0.199 % (at most 3), 2.39 mV at clkbuf_6_1_0_clk (478.8, 732.812)
    pass deck : ran 862 KLayout rules; markers in /var/cache/hmc/build/signoff/hmc/drc
    pass top/hmc: compared 89790 instances, 40890 nets and 211 ports

The drop is taken with each TopMetal1 strap fed at its two ends alone
(``[power]`` in signoff/hmc.toml), and comes to 0.20% on either rail at
31.7 mW. The crossing entries name the two reset schemes, the Gray pointers
and the clear flag as synchronizers, and the FIFO words as qualified by the
synchronized write pointer (538 crossings).

Not run or not checked
----------------------

- Metal density fill was not added and the density rules were not run.
- The stricter antenna deck of the kit was not run, and the kit's macros are
  not checked inside.
- Crossings in shift mode were not searched. The rtl check rests on random
  cycles for 234 of its 14,350 points, in the multipliers.
- The run read the working tree, with this run's flow changes and an
  uncommitted change of tb/hmc_tb.sv, on top of commit 570da80.

.. image:: 003_routed.png
