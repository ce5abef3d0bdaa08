.. ==========================================================================
.. 012_hmc8_closure.rst : closure and sign-off of the derivative hmc8
.. ==========================================================================

Run 012: hmc8 Closure and Sign-Off
==================================

The derivative hmc8 was taken from its committed sources to GDS by
``make hmc8-final`` (6 threads), with every routed stage timed as sign-off
extracts it (flow/extraction.tcl: the technology LEF's via resistance, the
extraction setup of tools/README.rst and the corner's capacitance factor).
A second build into another folder (``HMC8=build/hmc8r``) gave the same
final DEF, netlist and GDS, dates aside. The whole sign-off of that layout,
run with ``--record``, ended as follows::

    SIGNOFF PASS hmc8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hold at the Fast Corner
-----------------------

The first final layout of this work, made with the flow's settings of run
010, had +0.032 ns of hold at the fast corner as sign-off extracts it. Its
ten worst hold endpoints (``make hmc8-path-groups-final``) were eight SRAM
write-data pins and two shot inputs::

    0.032  u_evaluator.acc_wdata[20]$_DFFE_PP_/Q -> u_ingest.u_acc0.u_macro/A_DIN[20]
    0.044  u_refresher.patch_wdata[47]$_DFFE_PP_/Q -> u_patch_hi.u_macro/A_DIN[15]
    0.059  u_refresher.patch_wdata[46]$_DFFE_PP_/Q -> u_patch_hi.u_macro/A_DIN[14]
    0.059  u_evaluator.hgt_wdata[1]$_DFFE_PP_/Q -> u_fitter.u_height3.u_macro/A_DIN[1]
    0.061  shot_tag[0] -> u_evaluator.in_tag[0]$_DFF_P_/D
    0.064  u_refresher.patch_wdata[37]$_DFFE_PP_/Q -> u_patch_hi.u_macro/A_DIN[5]
    0.064  u_evaluator.acc_wdata[12]$_DFFE_PP_/Q -> u_ingest.u_acc1.u_macro/A_DIN[12]
    0.065  u_evaluator.acc_wdata[13]$_DFFE_PP_/Q -> u_ingest.u_acc0.u_macro/A_DIN[13]
    0.065  u_evaluator.acc_wdata[27]$_DFFE_PP_/Q -> u_ingest.u_acc0.u_macro/A_DIN[27]
    0.067  shot_data[36] -> u_evaluator.in_data[36]$_DFF_P_/D

The class is the register-to-SRAM write data. The flow repairs hold after
the tree and after global routing, on estimated wires, with a margin of
0.1 ns. The worst path, timed on the same routed database with global-route
estimates and then with the extracted fast-corner wires, shows where the
margin went. The estimates read these short nets with up to 1.5 times the
extracted capacitance, so the data path came out 73 ps faster than
repaired. The sharper slew at the pin raised the SRAM's hold time from
0.308 to 0.329 ns, and the clocks moved 16 ps against the path. Of 0.143 ns
on estimates, 0.032 ns was left. The same endpoints read +0.14 to +0.17 ns
on estimates, while the register endpoints of the shot inputs lost only
about 0.04 ns.

The fix is in the flow's constraints only. flow/macro_hold.tcl gives the
ten macro clock pins a hold uncertainty of 0.15 ns (0.05 ns of the
constraints and 0.10 ns for the loss above) in the repairs after the tree
and after global routing, where the Makefile sets
``MACRO_HOLD_UNCERTAINTY`` (0.15 for hmc8, unset for hmc, whose layouts
stay those of release 1.0). The sign-off reads the committed constraints
and is not affected. The stages were run again from the clock tree.

=========================================  ======================  ======================
Hold, fast corner, as sign-off extracts    Before                  After
=========================================  ======================  ======================
Worst SRAM write-data pin                  +0.032 ns (acc0 A_DIN)  +0.160 ns (acc0 A_DIN)
Worst shot input register                  +0.061 ns               +0.059 ns
Worst hold of the block, stage report      +0.032 ns               +0.059 ns
Worst setup, slow corner, stage report     +0.693 ns               +0.798 ns
=========================================  ======================  ======================

The ten worst hold endpoints are now the shot inputs, the port class, which
runs against the constraints' minimum input delay of 0 at the mean clock
arrival. It was repaired to the margin of 0.1 ns on estimates and keeps
about 0.06 ns as extracted, as in revision A (+0.062 ns). That is the
margin of the block at the fast corner and the reason for its size::

    0.059  shot_tag[0] -> u_evaluator.in_tag[0]$_DFF_P_/D
    0.068  shot_data[36] -> u_evaluator.in_data[36]$_DFF_P_/D
    0.068  shot_data[22] -> u_evaluator.in_data[22]$_DFF_P_/D
    0.070  shot_data[35] -> u_evaluator.in_data[35]$_DFF_P_/D
    0.072  shot_data[33] -> u_evaluator.in_data[33]$_DFF_P_/D

Stages
------

The stages are listed in the following table. Placement and the clock tree
are timed on placement estimates and the global route on its own
estimates, since there is nothing to extract. The routed stages are timed
as sign-off extracts them. Timing is in func mode, setup at the slow corner
and hold at the fast one. Cell area is that of the standard cells without
fill.

==============  ==========  ========  =========  =========  ===========  =============
Stage           Wires       WNS (ns)  TNS (ns)   Hold (ns)  Overflow     Cell area um2
==============  ==========  ========  =========  =========  ===========  =============
Placement       placement   +0.15     0.00       -0.51 (s)  n/a          648,100
Clock tree      placement   +0.689    0.000      +0.100     n/a          663,005
Global route    global      +0.754    0.000      +0.101     0            667,763
Detailed route  extracted   +0.798    0.000      +0.059     0 DRC        n/a
Final           extracted   +0.798    0.000      +0.059     0 DRC        667,795
Sign-off        sign-off    +0.812    0.000      +0.059     0 DRC        667,795
==============  ==========  ========  =========  =========  ===========  =============

Placement hold is with ideal clocks and before any hold repair, and was
timed at the slow corner only (s). The global
route's congestion is listed in the following table. Its fullest gcell,
(1468.8, 446.4) to (1497.6, 475.2) um at the evaluator's side of the
channel, is at 96% of what the detailed router can fill, and no part of the
die is above 100%. The first routes overflowed 1,845 tracks, and four
extra iterations removed the last of them. The detailed route ended with 0
violations after five iterations (265 at the first).

=======  =========  ========  =======
Layer    Resource   Demand    Usage
=======  =========  ========  =======
Metal2   135,556    45,056    33.2%
Metal3   234,502    66,857    28.5%
Metal4   326,837    70,734    21.6%
Metal5   474,588    59,785    12.6%
Total    1,171,483  242,432   20.7%
=======  =========  ========  =======

Path Groups
-----------

The worst setup slack at the slow corner and hold slack at the fast corner
by start and end unit (``make hmc8-path-groups-final``) are listed below,
with the count of endpoints within 4 ns (setup) and 0.5 ns (hold).

=============================  ===============  =========  ============================  ===============  =========
Setup, start -> end            Slack slow (ns)  Endpoints  Hold, start -> end            Slack fast (ns)  Endpoints
=============================  ===============  =========  ============================  ===============  =========
u_patch_hi -> u_patch_hi       +0.798           32         port -> u_evaluator           +0.059           57
u_patch_lo -> u_patch_lo       +0.838           32         spare_73_flop -> port         +0.076           1
u_ingest -> u_ingest           +0.853           247        port -> u_refresher           +0.086           2
u_evaluator -> u_evaluator     +0.892           282        spare_72_flop -> port         +0.097           1
u_patch_hi -> u_evaluator      +0.963           44         spare_44_flop -> u_evaluator  +0.100           1
u_refresher -> u_refresher     +1.011           208        spare_26_flop -> u_fitter     +0.103           1
u_fitter -> u_fitter           +1.214           240        spare_13_flop -> u_evaluator  +0.105           1
u_refresher -> u_fitter        +1.277           482        spare_1_flop -> u_fitter      +0.107           1
u_evaluator -> u_refresher     +1.812           72         spare_50_flop -> u_regs       +0.108           1
u_ingest -> u_fifo_opt         +1.884           7          spare_79_flop -> u_evaluator  +0.109           1
=============================  ===============  =========  ============================  ===============  =========

The spare flip-flops are in the scan chains, so their hold paths run along
the chains to the next flop or to a scan_out port.

Setup is limited by the SRAM reads into their pin registers, the patch
macros' second port (the worst, u_patch_hi B_DOUT[2] at +0.798 ns) and the
accumulators' first, and by the evaluator's unit-to-unit product paths, all
with 0.8 ns or more to spare. Hold is
limited by the shot inputs, as above.

Clock Tree, Spares and Power
----------------------------

The clock checks (``make hmc8-check-clocks``, extracted as sign-off
extracts) are listed in the following table. The sign-off's clocks check
gives a clk skew of 0.100 ns and a clock slew of 52 ps at typical.

==========================  ===================  ===================
Figure                      Slow corner          Fast corner
==========================  ===================  ===================
clk insertion, 4,233 pins   2.161 to 2.264 ns    0.862 to 0.912 ns
clk skew                    0.103 ns             0.050 ns
sens_clk insertion, 544     0.585 to 0.599 ns    0.246 to 0.254 ns
sens_clk skew               0.014 ns             0.008 ns
Macro lead over clk mean    0.495 ns             0.152 ns
==========================  ===================  ===================

The tree builder reported the clk tree at 2.150 to 2.222 ns with 89,903 um
of wire, and the macro branch at 1.783 ns with seven delay buffers.

``make hmc8-check-spares`` on the final layout: 88 clusters, 20,543 um2 or
3.08% of 667,795 um2 of standard cells without fill, every row point within
95.2 um of a cluster.

The sign-off measured 37.15 mW at the slow corner's activity of the
testbench workload (internal 30.16 mW, switching 6.98 mW, clock 6.83 mW,
leakage 0.009 mW), against the estimate of 47 mW in section 14.5 of the HMC
Datasheet. The static drop with each TopMetal1 strap fed at its north and
south ends (48 points a net) is 0.219% on VDD (2.63 mV at
clkbuf_9_7_0_clk) and 0.207% on VSS, against 3%.

Checks
------

The project's own checks on the final layout all passed, each on the
layout built into ``build/hmc8r`` and, but the equivalence, again on
``build/hmc8`` (the same layout).

=============================  ===========================================================
Check                          Result
=============================  ===========================================================
``make hmc8-equiv-final``      EQUIVALENT with scan_en at 0, in 41 minutes on 6 threads
                               beside other runs (revision A: 2 minutes)
``make hmc8-scan-sim``         8 of 8 chains: 605, 605, 605, 604, 605, 605, 604 (clk)
                               and 544 (sens_clk) bits after as many shifts
``make hmc8-xcheck``           7 of 7 on the RTL and 7 of 7 on the routed netlist
``make hmc8-check-floorplan``  12 of 12 (53.3%, pins, chains, spares)
``make hmc8-check-spares``     3.08%, 95.2 um
``make hmc8-check-clocks``     5 of 5 at each corner
``make hmc8-views``            every check, written and read back
``make hmc8-antenna-strict``   0 markers in 31 rules
``make hmc8-bench``            12 of 12 runs (the added run included), 100% of 1,203 lines
                               and 506 branches, mutants 29 of 30 and 19 of 20
Sign-off DRC, LVS, antennas    862 rules with 0 markers, LVS 12 of 12, 0 antenna nets
=============================  ===========================================================

The views read +0.798, +3.190 and +3.451 ns of setup at the slow, typical
and fast corners against the sign-off's +0.812, +3.256 and +3.512 ns, and
+0.258, +0.136 and +0.059 ns of hold against +0.255, +0.134 and +0.059 ns
(HMC Integration Notes, section 7.5). The sign-off's hold figure of the
block, +0.057 ns, is that of shift mode at the fast corner.

What Limits hmc8
----------------

Setup has 0.8 ns at the slow corner, held by the SRAMs' access times
(section 9 of the HMC Datasheet), and hold has about 0.06 ns at the fast
corner on the shot inputs. Congestion is light (Metal2 33%, no gcell above
96%), and the final instances, macros included, take 61% of the core. Not run here: metal fill and the density rules, which are
left to the chip.

.. image:: 012_routed_hmc8.png
   :width: 60%
