.. ==========================================================================
.. 010_hmc8_placement.rst : first synthesis and placement of hmc8
.. ==========================================================================

Run 010: hmc8 Through Placement
===============================

The derivative's sources (``make hmc8-sources``: revision A's RTL with
revision B's patches and hmc8/rtl.patch) were synthesized, floorplanned in
a first outline scaled from hmc and placed (``make hmc8-place``), with 4
threads. The first placement measured the areas of the outline rule, and
they met 53% within 0.3 points, so the outline of that placement was
fixed (specification section 14.3) and nothing was rerun.

Synthesis gave 36,138 cells without the 1,626 synthesis buffers, 4.9%
below the estimate of 38,000, and 532,395 um2 (build/hmc8/synth/cells.txt).
The evaluator holds 16,855 of them, against 13,350 with six units. The
floorplan check (``make hmc8-check-floorplan``, 12 of 12 passed) reads::

    PASS utilization  53.3% = 646447 um2 of cells over 2032458 core - 573248 macros
                      - 245687 halos = 1213522 um2 (target 53 +/- 3)
    PASS spare_reach  88 clusters, every row point within 95.2 um (limit 100)
    PASS spare_share  20543 um2 = 3.18% of 646447 um2 of standard cells without fill
    PASS chain_balance  clk chains of 604 to 605 flip-flops, 0.2% apart (limit 10%)

The outline is listed in the following table.

==================  ======================  ====================
Item                Core                    Die
==================  ======================  ====================
Size (um)           1,804.32 x 1,126.44     1,824.48 x 1,149.12
Area                2,032,458 um2           2,096,546 um2
Grid                3,759 sites, 298 rows   margins 10.08, 11.34
==================  ======================  ====================

Placed timing at the slow corner in func mode, with scan flip-flops, clock
gates, 5% OCV, 0.25 ns setup uncertainty and ideal clocks, is +0.154 ns of
worst setup slack, against the bound of -0.42 ns (5% of the period). The
worst path is the 2P read of patch_hi into its pin register (6.96 ns of
read, one buffer and the register's enable multiplexer), which the early
macro clock branch of section 8.1 relieves once the tree is built. No
path needed an RTL change. The ten worst setup slacks by start and end
unit, with the endpoints within 4 ns of failing (``make hmc8-path-groups``,
flow/path_groups.tcl on build/hmc8/place/hmc.odb), are::

    start -> end                     slack ns  endpoints
    u_patch_hi -> u_patch_hi            0.154         32
    u_ingest -> u_ingest                0.225        172
    u_refresher -> u_refresher          0.382        119
    u_patch_lo -> u_patch_lo            0.502         32
    u_evaluator -> u_evaluator          0.616        279
    u_refresher -> u_fitter             0.681        477
    u_patch_hi -> u_evaluator           0.813         39
    u_fitter -> u_fitter                1.327        213
    u_evaluator -> u_refresher          1.936        135
    u_evaluator -> u_fifo_opt           2.047          8

The evaluator's own paths, which carry the coefficients and results to
eight units, have 0.616 ns at placement. Hold is -0.51 ns before the
tree and its repair.

The clock tree and global route were run on the same placement to see
congestion (``make hmc8-route``). Global routing ended with no overflow on
any layer, at 33.3% of Metal2, 28.7% of Metal3, 21.8% of Metal4 and 12.6%
of Metal5, and 2,500,634 um of wire. The tightest spot, at (1454, 446) um
in the evaluator channel near its east end, reaches 97% of what detailed
routing can fill; 0.0% of the die is above 100%. Timing at global route is
+0.696 ns setup (slow) and +0.080 ns hold (fast). Detailed routing ended
with no violation, at +0.696 ns setup and +0.056 ns hold with extracted
wires. Timed as sign-off extracts (flow/timing_extracted.tcl, run 009), the
routed preview gives +0.693 ns setup at the slow corner and +0.032 ns hold
at the fast one. These later stages are previews for the closure and were
not signed off.

The flow was then let run on to its final layout (``make hmc8-final``, no
change of any setting), and the whole sign-off was run on it once as a
trial (``signoff run signoff/hmc8.toml -j 8``, 31 minutes, not recorded).
Every check passed but ``record``, which fails because runs/signoff.csv
holds no figures of hmc8 yet::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=37764 die_area_um2=2.0965e+06 cell_area_um2=6.663e+05
      power_mw=37.126 setup_slack_ns=0.71829 hold_slack_ns=0.038037
      bench_shot_cycles=4 bench_mac_units=8 bench_latency_cycles=28
    SIGNOFF FAIL hmc8 (not signed off): 29 passed; failed: record

The trial gives setup +0.718 ns at the slow corner, hold +0.038 ns at the
fast one, 37.1 mW and a static drop of 0.22% on VDD and 0.21% on VSS. The
closure's own checks (equivalence of the routed netlist, scan shift, reset
from X, clocks, spares, views) were not run on it.

``signoff run signoff/hmc8.toml --early build/hmc8/place/hmc.def`` gave
SIGNOFF PARTIAL with lock, constrained (19), exceptions (3) and sdc (23)
passed and no failure.

The figures of each stage are listed in the following table.

==========  ========  ========  ==========  ========  =====  ===============
Stage       WNS (ns)  TNS (ns)  Hold (ns)   Overflow  DRC    Cell area um2
==========  ========  ========  ==========  ========  =====  ===============
placement   +0.154    0.000     -0.51       n/a       n/a    648,101
clock tree  +0.589    0.000     +0.100      n/a       n/a    664,287
route       +0.696    0.000     +0.056      0         0      666,297
==========  ========  ========  ==========  ========  =====  ===============

What limits the derivative now is the 2P read into the pin registers and
the accumulator read into the ingest, both macro read paths whose margin
comes from the macro clock branch, and hold at the fast corner, which has only
+0.032 ns as sign-off extracts the routed preview. Not
run: a recorded whole sign-off and the project's gate-level and layout
checks on hmc8's final layout.

.. image:: 010_placed_hmc8.png
