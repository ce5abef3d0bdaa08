.. ==========================================================================
.. README.rst : table of the layout runs
.. ==========================================================================

Runs
====

The runs that decided something are listed in the following table, with
WNS and TNS at the slow corner and Hold at the fast corner, all in func
mode. A record of each run is in this folder. Hold is the worst hold slack,
overflow the global-route overflow and DRC the router's violation count.
The placements of runs 002, 003a and 010a were timed at the slow corner
alone, so their Hold entry is the slow figure and is marked as such.
Runs 005 and 006 give the sign-off's slacks for revision A and revision B,
and runs 007 and 008 the figures of runs/signoff.csv, which the record
check of their sign-offs held within 2%. Run 010 is the derivative hmc8
(eight units) through placement, and run 012 its closure: 012a is the first
final layout timed as sign-off extracts it, 012b the layout with the SRAM
hold uncertainty of the flow, and 012c its sign-off, whose hold over both
modes is +0.057 ns (shift mode). From run 012 on, routed stages are timed
as sign-off extracts them. Run 013 is release 1.1 of all three. Its row
gives revision A, and hmc8 had +0.812 ns, +0.057 ns of hold and 667,795 um2
there. Run 014 is the speed grade hmc8f at 7.407 ns: 014a the first
final layout, 014b the one with the repair settings of hmc8f, and 014c
its sign-off, whose hold over both modes is +0.050 ns (shift mode). Run
015 is release 1.2 of all four configurations. Its row gives hmc8f, and
the figures of hmc, hmc_b and hmc8 equal those of run 013. Run 016
filled the final GDS of hmc, hmc8 and hmc8f and passed the kit's density
deck on each, and changed no layout, so it has no row. Its fill view and
density call are withdrawn, because the fill drew on TopMetal2, which is
the chip's layer, and with TopMetal2 empty the density deck fails on any
block. Density is the chip's check after its own fill. Run 017 is the
compact outline hmc8c: 017a the first floorplan, whose sign-off failed its
parasitics check on one net, 017b a trial of the flow's soft keep-outs at
10 um that left a global-route overflow and was not kept, 017c the layout
with clk at the middle of the south edge, and 017d its sign-off. Run 018
is release 1.3 of all five configurations. Its row gives hmc8c, and the
figures of the other four equal those of run 015. Run 019 traced the
views' hold against the sign-off's on the release 1.3 layouts and changed
no layout, so it has no row. Run 020 is the low-power grade hmc8lp: 020a
its only final layout and 020b its sign-off at 27.70 mW. Run 021 is
release 1.4 of all six configurations. Its row gives hmc8lp, and the
figures of the other five equal those of run 018. Run 022 laid out all six
configurations again with the window's restart and the shift-mode
crossings: 022a the first final layouts, whose sign-off of revision A
failed its parasitics check on one net that the DEF gives in pieces, 022b
the layouts with such nets rerouted in the route step (the flow's final
timing, one row a configuration), and 022c their sign-offs, one row a
configuration. Run 023 measured the row fill times on the RTL and changed
no layout, so it has no row. Run 024 measured them again on the RTL in
which fills come before rewrites and derived their bounds, and changed no
layout, so it has no row. Run 025 laid out all six configurations again
with fills before rewrites: 025a revision B's first ECO on revision A's new
layout, with the grant's chain as before, 025b the final layouts and the
ECO with the grant's tree (the flow's final timing, one row a
configuration), and 025c their sign-offs, one row a configuration.

=====  ==========  =========  ========  ========  ============  ==========  ===========  =============
Run    Stage       NUM_MAC    WNS (ns)  TNS (ns)  Hold (ns)     Overflow    DRC          Cell area um2
=====  ==========  =========  ========  ========  ============  ==========  ===========  =============
001    synthesis   8 and 6    n/a       n/a       n/a           n/a         n/a          551,076 / 480,128
002a   placement   8          -1.39     -18.07    -0.48 (slow)  not run     not run      640,694
002b   placement   6          -1.02     -4.14     -0.55 (slow)  not run     not run      587,154
002c   placement   6          +0.18     0.00      -0.50 (slow)  not run     not run      587,122
003a   placement   6          +0.08     0.00      -0.53 (slow)  not run     not run      590,074
003b   clock tree  6          +0.748    0.000     +0.101        n/a         n/a          604,190
003c   route       6          +0.817    0.000     +0.070        0           0            606,843
003d   sign-off    6          +0.787    0.000     +0.064        n/a         0            606,842
004    sign-off    6          +0.787    0.000     +0.064        n/a         0            606,842
005    sign-off    6          +0.783    0.000     +0.062        n/a         0            609,810
006    ECO, B      6          +0.436    0.000     +0.063        n/a         0            609,810
007    both        6          +0.783    0.000     +0.062        n/a         0            609,810
008    release     6          +0.783    0.000     +0.062        n/a         0            609,810
009    ECO timing  6          +0.412    0.000     +0.056        n/a         0            609,810
010a   placement   8          +0.154    0.000     -0.51 (slow)  n/a         n/a          648,101
010b   route       8          +0.696    0.000     +0.056        0           0            666,297
011    both        6          +0.783    0.000     +0.062        n/a         0            609,810
012a   route       8          +0.693    0.000     +0.032        0           0            n/a
012b   route       8          +0.798    0.000     +0.059        0           0            667,795
012c   sign-off    8          +0.812    0.000     +0.059        n/a         0            667,795
013    release     6 and 8    +0.783    0.000     +0.062        n/a         0            609,810
014a   final       8 (8f)     +0.046    0.000     +0.057        0           0            not kept
014b   final       8 (8f)     +0.090    0.000     +0.057        0           0            668,824
014c   sign-off    8 (8f)     +0.161    0.000     +0.057        n/a         0            668,824
015    release     8 (8f)     +0.161    0.000     +0.057        n/a         0            668,824
017a   final       8 (8c)     +0.720    0.000     +0.053        0           0            not kept
017b   route       8 (8c)     +0.659    0.000     +0.058        1           0            not kept
017c   final       8 (8c)     +0.649    0.000     +0.073        0           0            667,737
017d   sign-off    8 (8c)     +0.683    0.000     +0.069        n/a         0            667,737
018    release     8 (8c)     +0.683    0.000     +0.069        n/a         0            667,737
020a   final       8 (8lp)    +0.800    0.000     +0.061        0           0            635,273
020b   sign-off    8 (8lp)    +0.836    0.000     +0.062        n/a         0            635,272
021    release     8 (8lp)    +0.836    0.000     +0.062        n/a         0            635,272
022a   final       6          +0.725    0.000     +0.031        0           0            not kept
022b   final       6          +0.725    0.000     +0.031        0           0            609,468
022b   ECO, B      6          +0.246    0.000     +0.033        n/a         0            609,468
022b   final       8          +0.807    0.000     +0.060        0           0            666,899
022b   final       8 (8f)     +0.038    0.000     +0.057        0           0            668,316
022b   final       8 (8c)     +0.732    0.000     +0.056        0           0            666,128
022b   final       8 (8lp)    +0.688    0.000     +0.058        0           0            630,646
022c   sign-off    6          +0.751    0.000     +0.033        n/a         0            609,468
022c   sign-off    6 (B)      +0.253    0.000     +0.035        n/a         0            609,468
022c   sign-off    8          +0.817    0.000     +0.060        n/a         0            666,899
022c   sign-off    8 (8f)     +0.088    0.000     +0.057        n/a         0            668,316
022c   sign-off    8 (8c)     +0.768    0.000     +0.056        n/a         0            666,128
022c   sign-off    8 (8lp)    +0.746    0.000     +0.058        n/a         0            630,646
025a   ECO, B      6          -0.043    -0.043    +0.057        n/a         0            not kept
025b   final       6          +0.681    0.000     +0.057        0           0            613,496
025b   ECO, B      6          +0.587    0.000     +0.057        n/a         0            613,496
025b   final       8          +0.443    0.000     +0.059        0           0            664,230
025b   final       8 (8f)     +0.099    0.000     +0.064        0           0            672,054
025b   final       8 (8c)     +0.770    0.000     +0.068        0           0            669,026
025b   final       8 (8lp)    +0.789    0.000     +0.067        0           0            636,504
025c   sign-off    6          +0.681    0.000     +0.053        n/a         0            613,496
025c   sign-off    6 (B)      +0.583    0.000     +0.053        n/a         0            613,496
025c   sign-off    8          +0.510    0.000     +0.061        n/a         0            664,230
025c   sign-off    8 (8f)     +0.152    0.000     +0.064        n/a         0            672,054
025c   sign-off    8 (8c)     +0.770    0.000     +0.069        n/a         0            669,026
025c   sign-off    8 (8lp)    +0.804    0.000     +0.068        n/a         0            636,504
=====  ==========  =========  ========  ========  ============  ==========  ===========  =============
