.. ==========================================================================
.. 023_fill_times.rst : longest row fills of the patch window
.. ==========================================================================

Run 023: Row Fill Times Under Packets and Shots
===============================================

The measuring bench tests/measure/fill_tb.sv drives the block's RTL with
one packet or shot at every II after each SWEEP_START, and prints three
figures: the longest run of cycles in which the row that shot_ready waits
for is not filled (clears left out), the longest fill of a slot from its
emptying to its filled flag, and the longest time from a window event
until all four slots are filled. The run was made at commit e319779 with
``make fill-times``, ``make revb-fill-times`` and ``make hmc8-fill-times``
(seed 1; modes 0 to 2 with 1,500 rounds, modes 3 to 5 with 400 rounds
and 800 idle cycles after each). It is a measurement of random traffic,
not a proof of the longest case.

The traffic of each mode is listed in the following table.

====  ======================================================================
Mode  Traffic after each SWEEP_START, one item at every II
====  ======================================================================
0     Hits along the sweep, misses into other slots, height reads
1     Hits along the sweep, height reads
2     As 0, with first rows at the clamped ends
3     Misses into the slot of a row ahead of row F, nothing else
4     Height reads, nothing else
5     Height reads and misses into the slot of an unfilled row
====  ======================================================================

The longest figures, in cycles of clk, are listed in the following table.
The four-row figure is given for modes 3 to 5 alone, where each round has
one window event; in modes 0 to 2 hits move the base before all four rows
are filled.

=========================  ==========  ==========  ==========
Figure                     Revision A  Revision B  hmc8
=========================  ==========  ==========  ==========
Wait for the next row      147         147         147
Slot fill, modes 0 to 2    575         594         574
Slot fill, modes 3 to 5    568         613         559
Four rows, modes 3 to 5    569         614         560
=========================  ==========  ==========  ==========

The wait for the next row is the same in every mode, because no packet or
shot is taken while shot_ready waits. Revision B's longer four-row figure
comes from misses into a filling row's slot (modes 3 and 5, 606 and 614
cycles), since its fill starts wait while a shot of the slot is in cycles
1 to 6. The datasheet's section 5.4 gives the wait and the four-row
figures.
