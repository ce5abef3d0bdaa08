.. ==========================================================================
.. 001_num_mac.rst : first synthesis and the choice of NUM_MAC
.. ==========================================================================

Run 001: First Synthesis and NUM_MAC
====================================

The whole RTL was synthesized at the slow corner (``make synth``) with eight
multiply-add units, as planned, and the evaluator was synthesized alone at
six, seven and eight units to give the cost of a unit. Cells are counted by
``scripts/cell_count.py`` without the synthesis buffers.

The counts are listed in the following table.

==========  ===============  ================  ==========  ================
NUM_MAC     Evaluator cells  Block cells       Buffers     Cell area (um2)
==========  ===============  ================  ==========  ================
8           17,018           35,778            1,617       551,076
7           14,910 (alone)   about 33,700      not built   not built
6           13,317           32,119            1,519       480,128
==========  ===============  ================  ==========  ================

The planned size of the block is 32,000 cells, so NUM_MAC is set to 6, which
comes within 0.4% of it. The initiation interval is then 6 cycles (20
Mshots/s), which the specification allows for six units, and the workload
measures 6.1 cycles between shots (run 002 on shot_cycles). The fitter
(6,343 cells against 4,000 planned) and the refresher (6,168 against 3,500)
are larger than planned, and the evaluator smaller, so the total lands near
the plan with six units.

Not run: the seven-unit block was not synthesized whole; its figure is the
eight-unit block less the difference of the evaluators alone.
