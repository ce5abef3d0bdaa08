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
packets and registers are given in the HMC Interface Description, and the
figures below come from run 004, whose whole sign-off ended with SIGNOFF
PASS.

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
TopMetal1 strap fed at its north and south ends only, and is 0.20% of the
supply on either rail at 31.7 mW (the workload of the testbench at
120 MHz). Of the 3% allowed for the rail, the chip's grid and bumps may
therefore take 2.8% at the block's pins. Feeding the straps from TopMetal2
along their length only lowers the block's share.

3. Clocks and Resets
====================

The clock arrivals at the block's registers are listed in the following
table. The port budgets of the block count from the mean register arrival,
so the chip times the block's ports against these latencies.

==========  =========================  =========================  ============
Clock       Mean insertion, slow (ns)  Mean insertion, fast (ns)  Skew (slow)
==========  =========================  =========================  ============
clk         1.66                       0.70                       0.098 ns
sens_clk    0.61                       0.26                       0.052 ns
==========  =========================  =========================  ============

The SRAMs' clock pins lead the register mean of clk by 0.54 ns at the slow
corner and 0.21 ns at the fast corner. The figures come from
``make check-clocks``, with the flow's extraction of the final layout.

clk and sens_clk are asynchronous. rst_n and sens_rst_n are asynchronous,
active low, at least 160 ns and 80 ns long, and may be asserted and released
in any order (HMC Datasheet, section 3.2). The block synchronizes their
release itself. No transfer on a port is accepted while its logic is in
reset, and after rst_n the block clears its memories and fills its first
patch row before shot_ready rises, at the 663rd clk edge.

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
rst_n,         none      asynchronous                   bounded at 8.0 ns to the
sens_rst_n                                              synchronizers
=============  ========  =============================  ==============================

5. Test
=======

The block has eight scan chains, each from scan_in[n] to scan_out[n]. Chains
0 to 6 are on clk with 552 flip-flops each, and chain 7 is on sens_clk with
544. In shift mode test_mode and scan_en are 1, both clocks run at 40 ns
and both resets stay high. Every bit appears at scan_out after exactly its
chain's length. test_mode also bypasses the reset synchronizers, opens every
clock gate and holds the SRAMs disabled. The SRAMs' built-in self-test pins
are tied off inside the block.

6. Revision B
=============

The metal-only revision B uses 80 spare clusters (NAND2, NOR2, inverter,
MUX2, a21oi and one scan flip-flop each, 2.96% of the cell area, every point
of the standard-cell area within 92.9 um of one), the kept buffer
``u_regs.u_count_sat_keep`` that drives status bit 3, and the evaluator's
slot registers of cycles 1 to 6 (HMC Datasheet, section 12). Placement, the
clock tree and every layer up to Contact stay as in revision A, so the
block's abstract and its power pins do not change.
