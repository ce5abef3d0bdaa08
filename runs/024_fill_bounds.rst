.. ==========================================================================
.. 024_fill_bounds.rst : bounds of the patch window's row fills
.. ==========================================================================

Run 024: Bounds of the Row Fills
================================

Run 024 measured the row fills of the patch window on the RTL in which the
refresher takes fills before rewrites, and derives from two of its figures
the bounds that datasheet section 5.4 gives for the four rows after a
window event. It was made at commit e3030d7 with ``make fill-times``,
``make revb-fill-times``, ``make hmc8-fill-times`` and ``make
hmc8lp-fill-times`` (tests/measure/fill_tb.sv, seed 1; modes 0 to 2 and
10 to 12 with 1,500 rounds, modes 3 to 9 and 13 to 19 with 400 rounds and
800 idle cycles after each). hmc8f and hmc8c have no RTL patches of their
own and run hmc8's sources, so hmc8's figures are theirs. hmc8lp's RTL
differs from hmc8's in its clock gates, and its figures equal hmc8's in
every mode. The measurement drives random or timed traffic; it is not a
proof of the longest case. Run 024 changed no layout, so it has no row in
the table of runs.

Revision A allows rewrites only while no shots stream (datasheet 5.4), so
of the modes with REWRITE set only 14 and 16, which take no shot, were run
on it.

The traffic of each mode is listed in the following table. A mode plus 10
runs the same traffic with REFRESH_CTRL = 3 (FILL and REWRITE).

====  ======================================================================
Mode  Traffic after each SWEEP_START, at most one item at every II
====  ======================================================================
0     Hits along the sweep, misses into other slots, height reads
1     Hits along the sweep, height reads
2     As 0, with first rows at the clamped ends
3     Misses into the slot of a row ahead of row F, nothing else
4     Height reads, nothing else
5     Height reads and misses into the slot of an unfilled row
6     Nothing; each first row and direction in turn
7     A miss into the slot of each fill patch, timed so that it is in
      cycle 1 when the patch's write start is first asked for
8     As 7, with height reads at random in the other cycles
9     Nothing, then a hit two or three rows along the sweep that moves the
      base by one or two rows, then nothing
====  ======================================================================

The longest figures, in cycles of clk from the cycle of the window event,
are listed in the following table.

=============================================  ==========  ==========  ==========
Figure                                         Revision A  Revision B  hmc8
=============================================  ==========  ==========  ==========
Wait for the next row, modes 0 to 9            147         147         147
Wait for the next row, modes 10 to 19          146         147         147
Four rows, no traffic (6, 16)                  557         557         557
Two new rows after a base move (9, 19)         282         282         282
Four rows, modes 3 to 5                        569         614         560
Four rows, modes 13 to 15                      569         614         560
Four rows, timed misses (7, 17)                605         749         749
Four rows, timed misses, height reads (8, 18)  598         749         692
=============================================  ==========  ==========  ==========

Of the modes with REWRITE set revision A ran 14 and 16 alone, so its
figures in the rows that name others come from the modes without REWRITE.
With REWRITE set and clear the figures of each mode are equal: the
refresher chooses a rewrite only when no fill is left to choose, and never
in the cycle after a flush. In revision B and hmc8 the timed misses of mode
7 refuse each of the 96 fill starts of the three rows after the first twice,
in cycles 1 and 2 of the miss, and the four rows take exactly 557 + 192 =
749 cycles.

Derivation of the bounds
------------------------

The bounds rest on the following facts of the RTL and of datasheet
section 5.4.

1. After a SWEEP_START or at the end of a clear every slot is empty, and
   shot_ready waits for row F (row 0 after a clear), which is filled first.
   No packet or shot is taken while shot_ready waits for a row, so none is
   taken in the first 128 cycles after the event (32 patch writes of 4
   cycles).
2. Without packets or shots the four rows take at most T0 = 557 cycles
   (mode 6 covers every first row and direction, mode 16 a rewrite under
   way at the event).
3. A fill start is refused only in a cycle in which a shot of the same slot
   is in cycle 1 (revision A), or in cycles 1 to 6 (revision B, hmc8). Only
   a miss can be a shot of a filling slot, since a hit reads a filled row,
   and a miss leaves after cycle 2; a hit of the slot's old row is past
   cycle 6 before the four columns of the first fill patch are read. A shot
   thus refuses r = 1 (revision A) or r = 2 (revision B, hmc8) cycles, and
   a refused start is tried again on the next cycle. The 96 patches of the
   three rows after the first lose at most 96 r cycles to refusals.
4. A packet on the height banks takes one bank for one cycle, ahead of the
   refresher, whose read of that bank waits one cycle.
5. Each stage of the refresher (height reads, column buffer, patch window,
   write) waits on the stage before it and for room in the stage after it,
   with no fixed time slot, so a cycle lost at a refused start or at a taken
   bank delays the last filled flag by at most one cycle. This is an argument from the RTL's structure, not a proof; the
   timed misses of mode 7 reach it exactly for refusals.
6. Packets and shots share the input, at least II cycles apart, so after
   the first row, within T - 128 cycles, at most (T - 128) / II + 1 of
   them are taken.

Let T be the time until the four rows are filled and D = T - T0 the cycles
lost, R of them at refused starts and P at taken banks, with S shots and N
packets: R <= r S, R <= 96 r, P <= N and S + N <= (T - 128) / II + 1.

- Revision A (r = 1, II = 6): D <= S + N <= (429 + D) / 6 + 1, so
  D <= 87 and T <= 644.
- Revision B (r = 2, II = 6): D <= R / 2 + S + N <= 96 + (429 + D) / 6 +
  1, so D <= 202 and T <= 759.
- hmc8 and its grades (r = 2, II = 4): D <= 96 + (429 + D) / 4 + 1, so
  D <= 272 and T <= 829.

A base move leaves at most two rows empty: a hit reads a filled row, the
filled rows of a window run without a gap from its base, and the new base
is the row before the hit. Those rows take at most 282 cycles without
traffic (mode 9), and any of their 64 patches may meet packets and shots
from the event on, which gives D <= (282 + D) / 6 + 1, so T <= 339, in
revision A, T <= 416 in revision B and T <= 462 in hmc8, below the bounds
above. The bounds assume FILL set throughout and no further window event.
