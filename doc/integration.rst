.. ==========================================================================
.. integration.rst : notes for chip integration of the hmc block
.. ==========================================================================

==========================
HMC Integration Notes
==========================

1. Block
========

The block ``hmc`` is a hard macro of 1,774.08 x 1,118.88 um (1.985 mm2) in
IHP SG13G2. Its signals use Metal1 to Metal5, and its grid uses Metal5 and
TopMetal1. TopMetal2 is free for the chip above the whole block. The ports,
packets and registers are given in the HMC Interface Description. The
figures below come from run 005 (revision A) and run 006 (revision B), whose
whole sign-offs ended with SIGNOFF PASS.

The pins lie on the edges listed in the following table.

=======  =====================================================  ======================
Edge     Pins                                                   Segment (core, um)
=======  =====================================================  ======================
west     shot_valid, shot_ready, shot_tag, shot_data            y 387.16 to 563.22
east     corr_valid, corr_tag, corr_data                        y 219.77 to 876.43
north    sens_clk, sens_rst_n, sens_cap_*, sens_opt_*           x 416.64 to 1,068.00
south    clk (x 876.96), rst_n, scan_en, test_mode, scan_*      x 776.96 to 976.96
=======  =====================================================  ======================

2. Power
========

VDD and VSS are block pins on the TopMetal1 straps, which run north to south
across the whole block. The block's own static drop was computed with each
TopMetal1 strap fed at its north and south ends only, and is at most 0.21%
of the supply on either rail at 31.3 mW (the workload of the testbench at
120 MHz), 0.21% on VDD in both revisions. Of the 3% allowed for the rail,
the chip's grid and bumps may therefore take 2.7% at the block's pins. Feeding the straps from TopMetal2
along their length only lowers the block's share.

3. Clocks and Resets
====================

The clock arrivals at the block's registers are listed in the following
table. The port budgets of the block count from the mean register arrival,
so the chip times the block's ports against these latencies.

==========  =========================  =========================  ============
Clock       Mean insertion, slow (ns)  Mean insertion, fast (ns)  Skew (slow)
==========  =========================  =========================  ============
clk         1.81                       0.73                       0.130 ns
sens_clk    0.56                       0.24                       0.016 ns
==========  =========================  =========================  ============

The SRAMs' clock pins lead the register mean of clk by 0.53 ns at the slow
corner and 0.19 ns at the fast corner. The figures come from
``make check-clocks`` on revision A's final layout, extracted as the
sign-off extracts it (run 013).

clk and sens_clk are asynchronous. rst_n and sens_rst_n are asynchronous,
active low, at least 160 ns and 80 ns long, and may be asserted and released
in any order (HMC Datasheet, section 3.2). The block synchronizes their
release itself. No transfer on a port is accepted while its logic is in
reset, and after rst_n the block clears its memories and fills its first
patch row before shot_ready rises, at the 663rd clk edge.

The sign-off times the resets up to the reset pins of the synchronizers.
From there the fall of rst_n reaches the handshake outputs through the
reset tree after several ns. At the slow corner shot_ready falls at most
6.67 ns after rst_n on revision A, 5.15 ns on hmc8 and 4.56 ns on hmc8f
(``make reset-arrival``, ``make hmc8-reset-arrival`` and
``make hmc8f-reset-arrival``, run 015; HMC Datasheet, section 15.5 lists
every handshake output of hmc8 and hmc8f). On revision B it falls at most
6.68 ns after rst_n (``make revb-reset-arrival``, on release 1.2's layout
of revision B with its views' SPEF). ``make signoff`` runs the report for
every configuration. The delays of both revisions, from the shortest
(early-derated) to the longest (late-derated), are listed in the following
table.

===============  ================  ================  ================  ================
Output (ns)      A, slow           B, slow           A, fast           B, fast
===============  ================  ================  ================  ================
shot_ready       6.034 to 6.670    6.039 to 6.676    2.403 to 2.657    2.404 to 2.658
corr_valid       4.616 to 5.105    4.616 to 5.105    1.857 to 2.054    1.857 to 2.054
sens_cap_ready   1.762 to 1.951    1.762 to 1.951    0.721 to 0.798    0.721 to 0.798
sens_opt_ready   1.753 to 1.941    1.753 to 1.941    0.718 to 0.795    0.718 to 0.795
===============  ================  ================  ================  ================

Revision B's metal changes add 6 ps to shot_ready at the slow corner and
1 ps at the fast one, and nothing to the other handshake outputs. Its
longest assertion path to any output is 7.114 ns at the slow corner (to
scan_out[0], through a spare flip-flop), against 7.108 ns on revision A and
the bound of 8.0 ns. The chip must not take shot_ready, corr_valid or the
sensor ready outputs as valid until the longest delay of its configuration
has passed after rst_n falls at the block's pin.

4. Timing at the Boundary
=========================

The block was signed off with constraints/func.sdc and constraints/shift.sdc
at the slow corner (1.08 V, 125 C) with maximum RC and the fast corner
(1.32 V, -40 C) with minimum RC, 5% on-chip variation and 0.25 ns setup and
0.05 ns hold uncertainty. The budgets that the chip must meet outside the
block are listed in the following table.

=============  ========  =============================  ==============================
Ports          Clock     Outside the block              Inside the block
=============  ========  =============================  ==============================
shot_*         clk       3.8 ns input and output delay  every input and output registered
corr_*         clk       4.2 ns output delay            output register at the east edge
sens_*         sens_clk  16 ns input and output delay   FIFO flip-flops at the north edge
scan_*         clk       40% of the period              chain ends buffered to the pins
rst_n,         none      asynchronous in functional     bounded at 8.0 ns to the
sens_rst_n               mode                           synchronizers
rst_n,         clk       40% of the period in shift     recovery and removal timed at
sens_rst_n               mode                           every flip-flop
=============  ========  =============================  ==============================

5. Test
=======

The block has eight scan chains, each from scan_in[n] to scan_out[n]. Chains
0 to 6 are on clk with 553 or 554 flip-flops each, and chain 7 is on sens_clk with
544. During test, test_mode is 1 and both clocks run at 40 ns, in shift and
in capture, with each rising edge of sens_clk 10 ns (a quarter period) ahead
of a rising edge of clk. The tester must keep that phase. Every bit
appears at scan_out after exactly its chain's length. test_mode also bypasses the
reset synchronizers, opens every clock gate and holds the SRAMs disabled.
The SRAMs' built-in self-test pins are tied off inside the block. In
functional mode scan_en and test_mode must be held at 0.

5.1 Shift Mode Timing
---------------------

The shift mode (constraints/shift.sdc) holds test_mode at 1 and leaves
scan_en free, so that it covers the shift and a capture at 40 ns. The
scan_en tree is timed from the port to the scan enable of every flip-flop
for both edges, its fall ahead of a capture edge included, and the
functional side of every scan multiplexer is timed at 40 ns. Because the synchronizers are bypassed,
rst_n and sens_rst_n reach the reset pin of every flip-flop directly, and
their recovery and removal are timed there. The tester must change scan_en,
rst_n and sens_rst_n, like scan_in[0] to scan_in[6], between 0 and 16 ns
after the mean clk arrival at the registers, so they settle before the next
sens_clk edge, 30 ns after the clk edge. In functional mode the resets
stay asynchronous, with the bound of section 4 and no hold check.

The crossings between the domains (the FIFO pointers and entries and the
clearing flag) keep their bound of section 4 in both modes. In functional
mode the clocks are unrelated and these paths have no hold check. In shift
mode constraints/shift.sdc gives sens_clk the tester's phase, and their
setup and hold are timed against it: a path from sens_clk to clk has 10 ns
from its launch to the next clk edge and 30 ns after the previous one, and
one from clk to sens_clk 30 ns and 10 ns. The hand-off constraints
(hmc_shift.sdc) carry the same clocks. A capture in which the two clocks
share an edge is outside these constraints: the sens_clk to clk crossings
then miss hold by up to 0.76 ns at the slow corner (run 022's layouts).

The worst slacks of revision A's shift mode in the sign-off of run 025 are
listed in the following table, with the crossings' worst hold from
``make crossing-hold`` on the same layout. No endpoint is unconstrained in
either mode.

=======================  ===================================  =========  =========
Check                    Worst endpoint at the slow corner    Slow (ns)  Fast (ns)
=======================  ===================================  =========  =========
Setup, every path        u_ingest.sample_data[27] (FIFO)      +5.440     +7.079
Hold, every path         u_evaluator.in_data[34] (shot_data)  +0.235     +0.063
Recovery                 u_fifo_cap.u_read_sync (rst_n)       +10.777    +12.529
Removal                  u_rst_core.stage1 (rst_n)            +0.590     +0.215
Output hold              scan_out[0]                          +0.453     +0.156
Hold, sens_clk to clk    FIFO write pointers (crossing)       +29.548    +29.768
Hold, clk to sens_clk    FIFO read pointers (crossing)        +11.342    +10.531
=======================  ===================================  =========  =========

The flow repairs timing with constraints/func.sdc, in which scan_en is 0,
so the SE pins and the reset paths of the shift mode get no repair of their
own. Their hold is met because these inputs count from the mean clock
arrival and the hold time of the SE pin is negative (-0.10 ns at the fast
corner). If a later layout misses it, the flow must repair hold with scan_en
left free.

6. Revisions
============

Two revisions of the block share one outline, placement, clock tree, pins
and base layers. Revision A is the final layout of ``make final``
(build/hmc/final/hmc.odb, with its DEF, netlist and GDS). Revision B is
made from it by ``make eco`` (build/hmc_b/final), changing only wires and
vias on Metal1 to Metal5 and the connections of placed spare cells (HMC
Datasheet, section 12). The block's abstract and its supply pins are the
same for both, so a chip floorplanned with revision A takes revision B
without change. The two revisions' routed databases, netlists and timing
models differ, and each is handed off with its own views (section 7).

6.1 Spares
----------

Revision A holds 80 spare clusters (NAND2, NOR2, inverter, MUX2, a21oi and
one scan flip-flop each, on a clk leaf, the core reset and a scan chain),
every point of the standard-cell area within 93.7 um of one. The spares
must be at least 3.0% of the standard-cell area of the final layout. The
share is the area of the spare_* cells over that of every standard cell,
the spares, ties, buffers and antenna diodes included and the fill cells
left out (the kit has no tap cells). The clusters are sized at global
placement, and the other cells grow by about 5% from there to the final
layout, so flow/spares.tcl allows for 7%. The final layout of run 005 holds
18,754 um2 of spares, 3.08% of 609,809 um2. ``make check-floorplan`` checks
the share after global placement and ``make check-spares`` on the final
layout, each between 3.0% and 3.5%.

Revision B uses 30 of the spares, listed by name and place in run 006: 27
gates of clusters 27, 28, 36 and 37 for the patch write hold, and the
flip-flop and two gates of cluster 45 for COUNT_SAT. The rest stay tied and
are free for a later change.

6.2 What the Chip Provides
--------------------------

The chip must provide the following for either revision.

- TopMetal2 over the whole block, for the chip's supply grid, which joins
  the block's TopMetal1 straps along their length.
- Metal fill of every layer over the block, and the kit's density rules
  over the whole die after that fill (section 10).
- The test rules of section 5: test_mode and scan_en at 0 in functional
  mode, and in test mode both clocks at 40 ns with each rise of sens_clk
  10 ns ahead of one of clk, and scan_en, rst_n and sens_rst_n changing
  within the scan budget after a clk edge.
- The reset rules of the HMC Datasheet, section 3.2: minimum lengths of
  160 ns for rst_n and 80 ns for sens_rst_n.
- Clocks within 100 ppm of 120 MHz and 25 MHz (HMC Datasheet, section 3.1).

6.3 Not Run
-----------

The sign-off leaves the kit's density rules out, since density is the
chip's check after its own fill (section 10). The sign-off's crossing
search covers both modes. In shift mode it finds the crossings of
functional mode and the reset paths that test_mode opens,
which the configuration lists as an unverified scheme with its reason
(recovery and removal are timed at every flip-flop in shift mode). The
search does not follow scan paths, and every chain stays in one clock
domain (section 5). The kit's stricter antenna deck was run on both
GDS files (runs 005 and 006). The SRAMs' insides are black boxes to DRC,
LVS and the timing checks, which read the kit's views.

7. Hand-off Views
=================

The views of revision A are written from its final layout by ``make views``
into ``build/hmc/views``, those of revision B by ``make views-b`` into
``build/hmc_b/views`` and those of hmc8 by ``make hmc8-views`` into
``build/hmc8/views``. Each is read back there before the target passes. The
layout is read as it is and never rebuilt. The files of revision A are
listed in the following table, and those of the others differ only in size.

=============  ============================================  ==============================================
File           Content                                       How made
=============  ============================================  ==============================================
hmc.gds        Final layout, SRAMs merged (47 MB)            Copy of the final stage's stream
hmc.lef        Abstract: outline, 209 signal pins, VDD and   Written from the final database, with each
               VSS, antenna areas, obstructions              layer in use obstructed over the whole block
hmc.v          Final netlist, without fill cells (6.5 MB)    Copy of the final stage's netlist
hmc_slow.lib   Timing model, 1.08 V, 125 C                   Written at one corner a session from the
hmc_typ.lib    Timing model, 1.20 V, 25 C                    final database, that corner's cell and SRAM
hmc_fast.lib   Timing model, 1.32 V, -40 C (SRAMs -55 C)     libraries, its SPEF and hmc_func.sdc
hmc_typ.spef   Parasitics, typical RC (51 MB)                Extraction of the final layout with the
                                                             platform's rules
hmc_slow.spef  Parasitics, maximum RC                        The typical file with capacitance x 1.12
hmc_fast.spef  Parasitics, minimum RC                        The typical file with capacitance x 0.88
hmc_func.sdc   Functional mode constraints                   The signed-off constraints, written out on
hmc_shift.sdc  Shift mode constraints                        the final layout at all three corners
=============  ============================================  ==============================================

7.1 Abstract
------------

The outline is the die, 1,774.08 x 1,118.88 um. Every pin of the abstract has
the layer and box of the layout's own pin, signals on Metal2 and Metal3 at the
edges of section 1, and VDD and VSS on the 23 TopMetal1 straps of each net.
Metal1 to TopMetal1 are obstructed over the whole block and TopMetal2 is free.
Each signal pin carries its antenna areas, so the chip's antenna repair sees
the gates and drivers behind the block's edge.

7.2 Timing Models
-----------------

The models are of the functional mode, so scan_en and test_mode have no arcs
and the shift mode is not modelled. Shift timing at the chip needs flat timing
with hmc.v, the SPEF files and hmc_shift.sdc. rst_n and sens_rst_n have a
setup arc to each clock from their 8.0 ns bound and no hold check. The
constraints' drivers are left out when a model is written, so every arc starts
at the block's pin and the chip's own driver and wire add to it. The models
contain the block's clock insertion. The area they give (1,666,678 um2) is
about that of the instances, fill included, and not the outline's.

Each model is written with its own corner alone loaded. The clock-to-output
of a few outputs, at 0.1 ns slew on the clock pin and 20 fF on the output, is
listed in the following table.

============================  ==========  =========  ==========
Arc                           Slow (ns)   Typ (ns)   Fast (ns)
============================  ==========  =========  ==========
clk to corr_valid             2.261       1.402      0.919
clk to corr_data[63]          2.461       1.524      0.992
clk to shot_ready             2.549       1.573      1.025
clk to scan_out[0]            2.251       1.409      0.927
sens_clk to sens_cap_ready    1.195       0.751      0.495
sens_clk to scan_out[7]       1.469       0.913      0.600
============================  ==========  =========  ==========

7.3 Parasitics and Constraints
------------------------------

The wires are extracted as the sign-off extracts them, with the platform's
rules, the via resistance of the technology LEF (20 ohm a cut on Via1 to
Via4) and the extraction setup that ``tools/README.rst`` names. The slow and
fast SPEF files differ from the typical one only in their capacitance unit,
which scales every capacitance by 1.12 and 0.88 as the sign-off does for
maximum and minimum RC. Resistance is the same in all three. Each file of
revision A holds 39,686 nets, among them all 38,903 signal nets that have a
driver and a load.

The constraints are written with propagated clocks and all three corners
loaded. Each port budget therefore refers to one register clock pin, which is
within 1 ps of the mean register arrival at every corner
(``u_fitter.u_height3.rdata[8]$_DFFE_PP_/CLK`` for clk and
``u_fifo_opt.entry[4][25]$_DFFE_PP_/CLK`` for sens_clk). The sign-off picks
that pin at each corner on its own, so its pins differ from these. The
driving cells name no library, so sg13g2_buf_4 of whichever corner is loaded
drives the inputs.

7.4 Checks
----------

The checks of ``make views`` and ``make views-b`` and their results on the
final layouts of runs 005 and 006 are listed in the following table. A
failing check fails the target. Every check but the port count of hmc.v was
seen to fail on a damaged copy of its view.

===================  =================================================  ============================
View                 Check                                              Result, A and B
===================  =================================================  ============================
hmc.gds, hmc.v       Equal to the final layout's files                  equal
hmc.gds              One top cell, named as the abstract, over its      hmc, 1,774.08 x 1,118.88 um
                     outline
hmc.lef              Size equal to the die                              1,774.08 x 1,118.88 um
hmc.lef              Every port of hmc.v with its direction, on the     209 of 209
                     layout's layer and box
hmc.lef              VDD and VSS on TopMetal1 only                      69 shapes each
hmc.lef              Obstructions on Metal1 to TopMetal1                all six layers
hmc_*.lib            Read back alone, every port with its direction     209 at each corner
hmc_*.lib            Clock-to-output arc to every output                78 at each corner
hmc_*.lib            Fast clock-to-output below slow at every output    78 of 78, longest 2.858 ns
                                                                        slow and 1.117 ns fast
hmc_*.spef           Every signal net with a driver and a load in       38,903 of 38,903 (A),
                     each file                                          38,929 of 38,929 (B)
hmc_*.spef           Read back at the three corners, capacitance        1.120, 1.000, 0.880
                     scaled by the corner's factor
hmc_func.sdc         Read back with the final layout, no name that      A: setup +0.770, +3.267,
                     matches nothing, slack at slow, typ and fast       +3.505 ns; hold +0.229,
                                                                        +0.124, +0.055 ns.
                                                                        B: setup +0.412, +3.267,
                                                                        +3.504 ns; hold +0.231,
                                                                        +0.125, +0.056 ns
hmc_shift.sdc        As for hmc_func.sdc                                setup +5.348, +6.462,
                                                                        +7.048 ns; hold +0.229,
                                                                        +0.124, +0.069 ns (A)
===================  =================================================  ============================

7.5 Timing of the Views
-----------------------

The chip times the block from these views, so their slack is compared with
the sign-off's in the following table, in ns, for functional mode. The
views' figures come from the check of hmc_func.sdc above (``make views``,
``make views-b``, ``make hmc8-views``, ``make hmc8f-views``,
``make hmc8c-views`` and ``make hmc8lp-views``), and the sign-off's from its
timing of the same layouts, all of run 025 (hmc8f's clk period is
7.407 ns).

==========  ======  ===========  ==============  ==========  =============
Layout      Corner  Views setup  Sign-off setup  Views hold  Sign-off hold
==========  ======  ===========  ==============  ==========  =============
hmc         slow    +0.681       +0.681          +0.234      +0.227
hmc         typ     +3.192       +3.255          +0.128      +0.121
hmc         fast    +3.453       +3.502          +0.057      +0.053
hmc_b       slow    +0.587       +0.583          +0.234      +0.227
hmc_b       typ     +3.193       +3.255          +0.128      +0.121
hmc_b       fast    +3.454       +3.502          +0.057      +0.053
hmc8        slow    +0.443       +0.510          +0.185      +0.170
hmc8        typ     +3.140       +3.219          +0.104      +0.105
hmc8        fast    +3.433       +3.488          +0.058      +0.061
hmc8f       slow    +0.099       +0.152          +0.223      +0.224
hmc8f       typ     +2.287       +2.360          +0.127      +0.127
hmc8f       fast    +2.542       +2.591          +0.064      +0.064
hmc8c       slow    +0.770       +0.770          +0.272      +0.271
hmc8c       typ     +3.152       +3.215          +0.145      +0.147
hmc8c       fast    +3.429       +3.480          +0.069      +0.069
hmc8lp      slow    +0.789       +0.804          +0.246      +0.246
hmc8lp      typ     +2.802       +2.808          +0.134      +0.137
hmc8lp      fast    +3.366       +3.368          +0.066      +0.068
==========  ======  ===========  ==============  ==========  =============

Every setup figure of the views lies on the safe side of the sign-off's or
equals it but revision B's at the slow corner, 4 ps above it. Revision B's
worst slow path is the ECO's grant path in both (u_refresher.patch_addr[8]
to patch_wdata[25]), whose long wires the views' extraction reads with the
flow's via resistance (run 009).
The views' constraints refer each port budget to one register for all
three corners, where the sign-off picks one at each corner, and the flow's
timer takes that register's early arrival for the capture edge of a setup
check where the sign-off's takes the late one. At the typical and fast
corners the worst setup path is an output (corr_data), which therefore
reads 40 to 55 ps low. At the slow corner the worst paths are SRAM reads.
On run 014's layout of hmc8f the views' worst slow-corner path is the refresher's coefficient
path (u_refresher.k_load to patch_wdata, about 30 cells of logic), whose
arrival reads 65 ps later on the views' SPEF than on the sign-off's, so the
views read 71 ps under the sign-off there. The sign-off's worst path is
the 2P read of patch_hi at +0.161 ns, and it gives the coefficient path
+0.164 ns.

In run 025 the views read hold 4 to 7 ps above the sign-off's on hmc and
hmc_b at all three corners, where the sign-off's worst hold path of both
is the accumulator's write data into an SRAM (u_evaluator.acc_wdata[23] to
u_ingest.u_acc1.u_macro/A_DIN[23]), a path inside the block; 15 ps above
it on hmc8 at the slow corner, where the sign-off's worst path is a shot
input (shot_data[31] to u_evaluator.in_data[31]); and 1 ps above it on
hmc8c at the slow corner. The views' paths were not traced. On the release 1.3 layouts (run 019) those of
hmc8 at the slow and typical corners and of hmc8c at all three corners did. Every worst hold path of
these two layouts is a shot input into its evaluator register
(shot_data[33] to u_evaluator.in_data[33] on hmc8c, shot_tag[0] and
shot_data[36] on hmc8). The difference was split in run 019 by timing these paths on
the release 1.3 layouts with each timer, each set of constraints and each
extraction in turn. The parts are listed in the following table, in ps,
where a positive figure puts the views above the sign-off.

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

The wires account for the difference. On hmc8c, shot_data[33] runs on
Metal5 and, for 292 um, on Metal4 across its preferred direction, at
y = 527.52 um directly above shot_data[32], which runs 465 um on Metal3 on
the same track. The views' extraction gives each of the two nets 7 to 8 fF
more capacitance than the sign-off's (44.4 against 37.5 fF and 50.5
against 42.5 fF, typical), with equal resistance. Three more pairs of shot
inputs are stacked in the same way (shot_data[31] over shot_data[24],
shot_data[30] over shot_data[2] and shot_data[23] over shot_data[21]) and
read 4 to 6 fF more. At the slow corner the port stage of shot_data[33]
then reads 8.8 ps and its input buffer 4.4 ps slower. Over all nets the
views' extraction reads 1.8% more capacitance than the sign-off's on hmc8c
and 1.6% more on hmc8. Because the
sign-off picks each reference pin from the wires it reads, the constraints
move the figures by less than 4 ps either way.

The chip times the block's boundary from the timing models, whose hold
arcs are measured from the clock pin and contain no reference pin. The
views' wires also make the top of the clk tree faster (hmc8, slow corner,
by 9.6 ps at u_evaluator.in_data[1]), which the check's slack cancels
against the reference pin but which counts in full in the arcs. Each model
was written again in the same way from the sign-off's SPEF (run 019), and the arcs of
both were compared at every table point with data transitions up to
0.5 ns. The largest amounts by which the views' models are optimistic for
hold are listed in the following table, in ps. For an output a later
clock-to-output counts as optimistic.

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

The outputs of the other four layouts read no more than 1.4 ps optimistic.
The models carry neither the constraints' clock uncertainty nor a source
latency, so a margin can't be written into them, and the chip keeps its own.
On top of its hold uncertainty the chip must keep 33 ps at the slow corner,
21 ps at the typical corner and 11 ps at the fast corner at every input and
output of the block. Flat timing with hmc.v and the SPEF files, as for
shift mode, carries the same wire difference and needs the same margin.
The arcs were measured on the release 1.3 layouts and not again on those
of runs 022 and 025. The shift mode views were not compared with the sign-off.

8. Derivative hmc8
==================

hmc8 is a block of its own with eight multiply-add units, a shot every four
cycles and revision B's function (HMC Datasheet, section 14). Its ports,
packets, registers, clocks, resets, test rules and port budgets are those
of sections 3 to 5, and the status word gives NUM_MAC as 8. The figures
below come from run 012, whose whole sign-off ended with SIGNOFF PASS hmc8.
The differences from hmc are listed in the following table.

==========================  ======================================  ======================================
Item                        hmc (revisions A and B)                 hmc8
==========================  ======================================  ======================================
Outline                     1,774.08 x 1,118.88 um (1.985 mm2)      1,824.48 x 1,149.12 um (2.097 mm2)
West pins (shot_*)          y 387.16 to 563.22                      y 387.16 to 593.46
East pins (corr_*)          y 219.77 to 876.43                      y 219.77 to 906.67
North pins (sens_*)         x 416.64 to 1,068.00                    x 416.64 to 1,118.40
South pins                  clk at x 876.96, others 776.96 to       clk at x 902.16, others 802.16 to
                            976.96                                  1,002.16
TopMetal1 straps            23 of each net                          24 of each net
Power, static drop          31.3 mW, 0.21%                          37.1 mW, 0.22% (VDD), 0.21% (VSS)
clk mean insertion          1.81 ns slow, 0.73 ns fast              2.22 ns slow, 0.89 ns fast
sens_clk mean insertion     0.56 ns slow, 0.24 ns fast              0.59 ns slow, 0.25 ns fast
Scan chains 0 to 6, chain   553 or 554 each, 544                    604 or 605 each, 544
7
Setup, hold (sign-off)      +0.783 ns, +0.062 ns (A)                +0.812 ns, +0.057 ns
==========================  ======================================  ======================================

Pin segments are in core coordinates, as in section 1. The insertion
figures come from ``make check-clocks`` and ``make hmc8-check-clocks``. The
clk tree of hmc8 is 0.41 ns longer at the slow corner than hmc's, which
the chip's clock tree must allow for.
The SRAMs' clock pins lead the register mean of clk by 0.495 ns at the slow corner and 0.152 ns at the fast corner (``make hmc8-check-clocks``). hmc8
keeps no connection points for a metal change, and its 88 spare clusters
(3.08% of the final cell area of 667,795 um2, every row point within 95.2 um) are placed as in section 6.1.


9. Speed Grade hmc8f
====================

hmc8f is hmc8 run at a clk period of 7.407 ns (135 MHz), a shot every four
cycles or 29.63 ns (HMC Datasheet, section 15). It has hmc8's RTL, outline,
pins, macro places, power grid and spare plan, so it drops into hmc8's
place in the chip. Its ports, packets, registers and port budgets in ns are
those of section 8. The figures below come from run 014, whose whole
sign-off ended with SIGNOFF PASS hmc8f. The differences from hmc8 are
listed in the following table.

==========================  ==========================  ==========================
Item                        hmc8                        hmc8f
==========================  ==========================  ==========================
clk period                  8.333 ns                    7.407 ns
Shot interval               33.33 ns                    29.63 ns
Crossing and asynchronous   8.0 ns                      7.0 ns
input bound
Power, static drop          37.1 mW, 0.22%              41.3 mW, 0.25%
clk mean insertion          2.22 ns slow, 0.89 ns fast  1.84 ns slow, 0.75 ns fast
sens_clk mean insertion     0.59 ns slow, 0.25 ns fast  0.60 ns slow, 0.25 ns fast
SRAM clock lead             0.495 ns slow               0.688 ns slow, 0.263 ns fast
Setup, hold (sign-off)      +0.812 ns, +0.057 ns        +0.161 ns, +0.050 ns
==========================  ==========================  ==========================

The insertion and lead figures come from ``make hmc8f-check-clocks``. The
clk tree of hmc8f is 0.38 ns shorter at the slow corner than hmc8's, so a
chip that holds both grades in one slot must balance its tree for each.
The views are written by ``make hmc8f-views`` under the same names as
hmc8's, and their timing is compared with the sign-off's in section 7.5.

10. Metal Fill and Density
==========================

Every configuration is handed off unfilled. The chip fills every layer
over the block, TopMetal2 included, as part of its own fill of the whole
die. TopMetal2 belongs to the chip (section 1), so the block draws nothing
on it. The abstract obstructs Metal1 to TopMetal1 over the whole block
(section 7.1), so the fill must be drawn with the block's GDS merged in and
not from the abstract. The block defines no fill keep-out of its own.

Density is the chip's check. The chip runs the kit's density rules after
its fill over the whole die, the block included. TopMetal2 matters most,
because with it left empty the kit's density deck fails its minimum of 25%
(rule TM2.c) on any block and the kit allows no waiver, so these rules
can't pass at block level. The sign-off can run the same rules and leaves
them off for the block for this reason. No filled GDS is handed off,
because it would need the sign-off's own DRC and LVS on that file, and
revision B would have to keep revision A's Activ fill exactly for the XOR
of the base layers to hold.

Run 016 filled copies of the final GDS of hmc, hmc8 and hmc8f and ran the
density deck on them, before this hand-off was settled. Unfilled, hmc8f
failed with 41 markers, with Metal1 to Metal5 at 12.7 to 26.6% against 35%
and Activ at 31.4%. Filled, every layer of the block reached the kit's
minimum density, as listed in the following table (global, in percent,
the lowest of the three configurations).

==========  ======  ========
Layer       Filled  Minimum
==========  ======  ========
Activ       40.32   35
Metal1      48.08   35
Metal2      39.53   35
Metal3      41.53   35
Metal4      49.26   35
Metal5      44.51   35
TopMetal1   33.10   25
==========  ======  ========

The deck measured density over the block's extent, so the chip's windows
differ. Run 016 also filled TopMetal2, which the chip owns, and that view
has been withdrawn. Revision B was not filled. The timing of sections 4
and 7.5 holds no fill coupling, so the chip's timing after fill must come
from its own extraction of the filled die.


11. Compact Outline hmc8c
=========================

hmc8c is hmc8 in a die of 90% of hmc8's area (HMC Datasheet, section 16).
Its RTL, ports, packets, registers, clocks, resets, test rules, port
budgets and pin edges are hmc8's, so it takes hmc8's place in a chip with
a smaller slot. The figures below come from run 017c, whose whole sign-off
ended with SIGNOFF PASS hmc8c. The differences from hmc8 are listed in the
following table, with pin segments in core coordinates as in section 1.

==========================  ======================================  ======================================
Item                        hmc8                                    hmc8c
==========================  ======================================  ======================================
Outline                     1,824.48 x 1,149.12 um (2.097 mm2)      1,739.04 x 1,084.86 um (1.887 mm2)
West pins (shot_*)          y 387.16 to 593.46                      y 375.82 to 536.76
East pins (corr_*)          y 219.77 to 906.67                      y 219.77 to 842.41
North pins (sens_*)         x 416.64 to 1,118.40                    x 416.64 to 1,032.96
South pins                  clk at x 902.16, others 802.16 to       clk at x 859.44, others 759.44 to
                            1,002.16                                959.44
TopMetal1 straps            24 of each net                          22 VDD and 23 VSS
Power, static drop          37.1 mW, 0.22% (VDD), 0.21% (VSS)       38.3 mW, 0.24% (VDD), 0.23% (VSS)
clk mean insertion          2.22 ns slow, 0.89 ns fast              1.41 ns slow, 0.60 ns fast
sens_clk mean insertion     0.59 ns slow, 0.25 ns fast              0.56 ns slow, 0.24 ns fast
SRAM clock lead             0.495 ns slow, 0.152 ns fast            0.380 ns slow, 0.162 ns fast
Setup, hold (sign-off)      +0.812 ns, +0.057 ns                    +0.683 ns, +0.069 ns
==========================  ======================================  ======================================

The insertion and lead figures come from ``make hmc8c-check-clocks``. The
clk tree of hmc8c is 0.81 ns shorter at the slow corner than hmc8's, since
clk enters at the middle of a narrower south edge and the macros lie
closer to it, so a chip that holds either block in one slot must balance
its tree for each. The reset assertion delay to shot_ready is 4.10 ns at
most at the slow corner and 1.60 ns at the fast one
(``make hmc8c-reset-arrival``), and to corr_valid 5.51 ns at the slow
corner. The views are written by
``make hmc8c-views`` under the same names as hmc8's, and their timing is
compared with the sign-off's in section 7.5. The last VDD strap lies
84.66 um from the east edge, where the drop on VDD is worst (2.85 mV at
the slow corner's power, run 017c).

12. Low-Power Grade hmc8lp
==========================

hmc8lp is hmc8 at 74.6% of its power (HMC Datasheet, section 17). Its
function at the ports, clocks, resets, test rules, port budgets, outline,
pins and their places, macro places and grid are hmc8's, so a chip takes
it in hmc8's slot with hmc8's LEF footprint and pin list. The views are
written by ``make hmc8lp-views`` under the same names as hmc8's. The
figures below come from run 020, whose whole sign-off ended with
SIGNOFF PASS hmc8lp. The differences from hmc8 are listed in the following
table.

==========================  ======================================  ======================================
Item                        hmc8                                    hmc8lp
==========================  ======================================  ======================================
Power, workload             37.15 mW                                27.70 mW
Static drop                 0.22% (VDD), 0.21% (VSS)                0.17% (VDD), 0.17% (VSS)
Clock gates                 3                                       54
clk mean insertion          2.22 ns slow, 0.89 ns fast              2.45 ns slow, 0.99 ns fast
sens_clk mean insertion     0.59 ns slow, 0.25 ns fast              0.61 ns slow, 0.25 ns fast
SRAM clock lead             0.495 ns slow, 0.152 ns fast            0.535 ns slow, 0.174 ns fast
Setup, hold (sign-off)      +0.812 ns, +0.057 ns                    +0.836 ns, +0.062 ns
Reset to shot_ready, slow   5.15 ns                                 5.89 ns
==========================  ======================================  ======================================

The power was measured by the sign-off as hmc8's was: the bench's workload
run (``+test=workload +cases=tests/cases/hmc8``, 22,139 clk cycles at
8.333 ns), func mode, the typical corner (1.20 V, 25 C) and the whole run
from 0 ns. Its groups are listed in the following table, in mW.

=============  ======  ======
Group          hmc8    hmc8lp
=============  ======  ======
Clock network  6.828   4.982
Registers      15.720  8.623
Combinational  4.126   3.623
Macros         10.470  10.468
Total          37.145  27.696
=============  ======  ======

The saving depends on the traffic. The gated registers are clocked only
when they load, so a chip that sends shots and packets more often than
the workload draws more. The macros' accesses are those of hmc8 in every
case, and the spares keep their free clock. The chip's supply must still
be sized for hmc8's power, since hmc8lp's registers are clocked as hmc8's
whenever their loads come every cycle, and in test mode, which holds
every gate open. The clk tree of hmc8lp is 0.23 ns longer than hmc8's at
the slow corner, because the gated branches add a level, so a chip that
holds either block in one slot balances its tree for each. The reset
assertion delay to shot_ready is 5.89 ns at most at the slow corner and
2.35 ns at the fast one, and to corr_valid 4.82 ns at the slow corner
(``make hmc8lp-reset-arrival``).
