.. ==========================================================================
.. 004_signoff.rst : recorded and passing whole sign-off runs
.. ==========================================================================

Run 004: Recorded Sign-Off
==========================

The final layout of run 003, rebuilt from commit 0f77a3d (the flow stages
redo when their inputs change, and the layout came out with the same
figures), went through a whole sign-off with ``--record``
(``signoff run signoff/hmc.toml -j 10 --record``, 19 minutes). Every check
passed except ``record``, whose only item was the pending row that run 003
had left::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row hmc:record:run: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared

The row was removed and runs/signoff.csv committed. The recorded figures are
listed in the following table.

======================  ==============
Figure                  Value
======================  ==============
setup_slack_ns          0.7873
hold_slack_ns           0.064003
power_mw                31.723
cell_area_um2           606,840
core_area_um2           1,922,600
die_area_um2            1,985,000
wire_length_um          1,663,700
synth_cells             34,025
bench_shot_cycles       6
bench_mac_units         6
bench_latency_cycles    28
mac_slots_per_shot      36
======================  ==============

A further whole run on the recorded state (commit 1da83b2 and later
documents only; ``signoff run signoff/hmc.toml -j 8``, 22 minutes) gives
the verdict below::

    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks pass on the same final layout: the routed netlist is
proved equal to the RTL with scan_en at 0 (``make equiv-final``), every chain
shifts its pattern in exactly its length (``make scan-sim``, 8 passed), no
control output is unknown after reset (``make xcheck``, 7 passed on the RTL
and on the final netlist), the floorplan check passes (11 of 11), and the
clock check passes at both corners (``make check-clocks``: clk skew 0.098 ns
at 1.66 ns insertion, macro lead 0.537 ns, slow corner, with the flow's
extraction; a first version of the check read no wires and gave 0.168 ns,
1.28 ns and 0.442 ns). The rebuilt final
DEF equals the one that the sign-off read, but for its header.

``make signoff`` was then run from a clean clone of commit 4b56029 with an empty
build folder (NUM_CORES = 8). It rebuilt synthesis, floorplan, placement,
clock tree, routing and the final layout, and in 20 minutes gave
``SIGNOFF PASS hmc: 30 passed`` again, the routed netlist proved equivalent,
8 of 8 chains, 7 of 7 reset checks on the RTL and on the final netlist, 11 of
11 floorplan checks, both clock corners and 23 of 23 model checks. The layout
rebuilds from the committed files.

Not run: metal density fill and the density rules, the kit's stricter
antenna deck, and a search of crossings in shift mode (the sign-off command
does not search it).
