.. ==========================================================================
.. design_review.rst : review findings and their coverage
.. ==========================================================================

======================
HMC Design Review
======================

1. Findings
===========

The architecture was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan added cases S1
to S5. Cases P1 to P5 were found by the project's own tests and runs, and
cases C1 to C4 by a reading of the signed-off revision A layout and its
constraints. Each
finding, its fix and the test or run that covers it are listed in the
following table. Severity S is serious and M minor. The Status
column says whether the covering test has been run on the current design
and passed there (bench: ``make bench``, and ``make hmc8-bench`` for the
hmc8 rows of section 2; model: ``make model-check``;
floorplan: ``make check-floorplan``, run 002 c; hold into the macros: the
whole sign-off of run 003).

=====  ===========================================  ===  ==========================================  ==========================  ==========
ID     Failing case                                 Sev  Fix                                         Covered by                  Status
=====  ===========================================  ===  ==========================================  ==========================  ==========
R1     A sweep crossing a row boundary evicts the   S    SWEEP_START sets the direction, the base    bench run workload,          passes
       row it returns to, so shot_ready waits for        never moves back, shot_ready waits only     bench run patch
       a full refill on every crossing                   for the next row                            (shot_cycles)
R2     A word-by-word hold tears a patch while      S    Atomic four-word patch writes in read       revision B bench case        passes
       shots stream                                      order, grant sampled before the first       patch_hold (starts at        (rev. B)
                                                         word, revision B refuses starts during      cycles -4 to 8), run 006
                                                         cycles 1 to 6 of a same-slot shot
R3     A read packet finds no free port cycle on a  S    Packets take their port in one fixed        bench run contention         passes
       shared macro before its response is due           cycle at top priority; the refresher
                                                         reads only the new column
R4     A clear or stop in mid-operation writes      S    A clear drains every unit first and then    bench run clear              passes
       stale sums or heights back                        owns the macros; the fitter restarts at
                                                         node 0; a stop acts at a node boundary
R5     sens_rst_n alone resets the write pointer    S    sens_rst_n drops ready and freezes the      bench run reset_sens         passes
       and the clk side pops stale samples               write pointer; the clk side flushes by
                                                         copying the synchronized write pointer
R6     The outline ignored scan, spares, ties and   S    Utilization defined on the post-scan        CI floorplan check           passes
       halos and starts at 61%                           area over core less macros and halos
R7     When a register write takes effect is        M    Group C at cycle 2, group E at cycle 17,    bench run regs               passes
       undefined                                         reads at the same cycle
R8     Tag 3, write slots, miss data and refresh    M    Each outcome defined; RSVD_SAMPLE flags     bench runs regs, patch       passes
       progress are undefined                            reserved bits; REFRESH_PASSES in status
R9     The fitter diverges at saturated counts      M    Stable range stated and writes clamped      model check, bench run       passes
                                                                                                     fitter
R10    Patch coefficients overflow 16 bits          M    Coefficients scaled by 1/256 of the         model check, bench run       passes
                                                         36-fold integer transform                   patch
R11    A miss test by range passes a half-filled    M    Per-slot filled flags decide misses and     bench run patch              passes
       row                                               readiness
R12    Sensor readies rise during the clear after   M    A clk flag holding reset or clearing,       bench runs reset_core,       passes
       reset                                             synchronized into sens_clk                  reset_both
R13    Ingest rate and bypass depth misstated       M    Write two cycles after the read, bypass     bench runs ingest,           passes
                                                         two deep                                    contention
R14    SRAM data and mask hold is 1.03 ns at the    M    Hold buffering budgeted on about 190        run 003 sign-off             passes
       slow corner, not 0.85                             inputs
R15    The z chain had no slack                     M    Row 3 read first, results feed the          schedule check, latency      passes
                                                         operand multiplexers directly               check on every correction
S1     A window miss, or a shot in row 31, holds    S    Only hits set last_row; shot_ready waits    bench run patch              passes
       shot_ready low until reset                        only for a row inside the grid
S2     Truncating fitter shifts leave heights up    S    A dither offset that runs through every     model check, bench run       passes
       to 2^k / n units from their mean                  value of the shift over 2^k sweeps          fitter
S3     A patch write in progress marks a newly      S    A slot's flag is set only by a fill of all  bench run window            passes
       assigned, unfilled slot as filled                 32 patches started after its last           (SWEEP_START in a fill)
                                                         assignment
S4     An asynchronous sens_rst_n at a sens_clk     S    None needed: the write side counts in its   bench run reset_sens         passes
       edge loads part of a FIFO word and                Gray register alone, so a transfer that     (sens_rst_n within 0.1 ns
       advances the pointer, and the clk side            meets the fall of ready changes one         of an edge in every phase
       accumulates the mixed word                        flip-flop, and the free entry is written    of a transfer), sign-off
                                                         on every valid word whatever ready does.    crossings (u_rst_ready)
                                                         sens_rst_n does not reset the pointers
S5     A packet write to an accumulator word one    S    The packet write cancels the write of the   bench run race (failed on    passes
       cycle after an update has read it is              update that read the word one cycle         the RTL before the fix)
       overwritten by that update                        earlier; that sample counts before the
                                                         write, and no update is issued in the
                                                         packet's cycle, so none reads the bypass
P1     REFRESH_CTRL.FILL cleared, then a            S    shot_ready no longer waits for a fill       bench run window            passes
       SWEEP_START: shot_ready waits for a row           while FILL is clear
       that never fills, and only rst_n recovers
P2     The refresher's height request drove the     M    Registered height requests                  run 002 (placement)         passes
       fitter's bank arbitration combinationally,
       28 gate levels, -1.39 ns placed
P3     The refresher's row transform had two        M    One carry-save sum a coefficient            run 002 c (placement)       passes
       carry-propagate adders in series,
       -1.02 ns placed
P4     Metal5 straps 0.18 um from the rails' via    M    Strap offset of 5.5 rows, mid-row           run 003 (routing)           passes
       stacks, 611 spacing markers
P5     scan_en buffers and their nets had equal     M    Nets renamed scan_en_LEVEL_INDEX            run 003 (sign-off)          passes
       names, the final netlist unreadable and
       494 nets without parasitics
C1     The spare share was 2.96% of the cell area   M    Spares sized with 7% growth allowed, and    make check-floorplan,        passes
       at placement, below 3% of the final cell          the share checked at 3.0% to 3.5% on the    make check-spares, run 005
       area                                              final layout as well
C2     No run fills a sensor FIFO, so ready's       M    Clock tolerance of +/-100 ppm stated, the   bench run backpressure       passes
       fall and the held samples are untested            fill rate at the full packet rate derived
C3     scan_en is held by case analysis in both     M    Shift mode leaves scan_en free, timing      sign-off slack in shift,     passes
       modes, so its tree and its fall ahead of a        its tree to every SE pin and the            run 005
       capture edge are never timed                      functional side of every scan mux at 40 ns
C4     In shift mode the reset hold false path      M    In shift mode both resets count from the    sign-off slack in shift,     passes
       removes the removal check of every                mean clk arrival with the scan budget and   run 005
       flip-flop                                         have no exception, so recovery and removal
                                                         are timed at every flip-flop
=====  ===========================================  ===  ==========================================  ==========================  ==========

2. Derivative hmc8
==================

The plan of the derivative (specification section 14) was reviewed before
its layout work by a reader who had only the requirements and the plan,
and who worked the cases of the eight-unit channel, the paths at eight
loads, the channel's tracks, the latency and the refresher's write window
at II = 4, the spare reach and the IR drop through it. Each finding, its
fix and the test or run that covers it are listed in the following table,
with the severities of section 1. Cases that held were the outline
arithmetic, the macro pins facing the channel, the 2P read budget, the
track counts against the buses, the 28-cycle latency, the refresher at
II = 4 and the IR drop estimate.

=====  ===========================================  ===  ==========================================  ==========================  ==========
ID     Failing case                                 Sev  Fix                                         Covered by                  Status
=====  ===========================================  ===  ==========================================  ==========================  ==========
H1     The schedule seems to issue t1_3 in cycle    M    The cycle convention is stated: a cycle     schedule check (full rate   passes
       5, a cycle before the coefficients arrive,        number is when a register holds a value,    and random gaps), hmc8
       so back-to-back shots on different patches        so row 3 read in cycle 3 is in the          bench run workload (every
       would use the previous shot's row                 coefficient register in cycle 5             correction exact at
                                                                                                     II = 4)
H2     Five operations take their addend one        M    The addend path (operand c in the second    run 010 placed timing       passes
       cycle after it was issued, which the plan         stage, one cycle after issue) is stated     (evaluator paths +0.616
       does not state or budget                          and timed with every other path             ns), hmc8 bench workload
H3     Points inside the macros are up to 159 um    M    The reach is stated on the rows, with its   hmc8 floorplan check        passes on
       from a spare, so "every point of the core"        reason: an ECO changes only cells, and no   (95.2 um on the rows)       the rows;
       cannot be met                                     cell can stand inside a macro                                           core unmet
H4     The 47 mW figure is called a bound, but      M    Stated as an estimate with the higher       trial sign-off of hmc8's    passes
       delay registers and rewrites switch more          activity named; the drop stays under 0.5%   final layout, run 010       (0.22%,
                                                                                                                                 37.1 mW)
H5     The spare share at placement is given as     M    3.18% of the cells, measured                hmc8 floorplan check        passes
       3.2% with no figure behind it                                                                 (run 010)
H6     The grid's pitches are not in the plan, so   M    Pitches of every strap in section 8.2       run 010 (no overflow at     passes
       the channel's Metal5 tracks can't be net of                                                   global route)
       the straps
H7     "The units start one cycle apart" is false   M    Start cycles and the units that read the    schedule check              passes
       for units 6 and 7, and unit 6 also reads          coefficients stated (units 0 to 4, and
       Q[0][0]                                           unit 6 for p_0)
H8     "No cells are kept for a metal change"       M    Stated as no connection points kept; the    hmc8 floorplan check        passes
       contradicts the spare clusters                    spares are placed as in hmc                 (88 clusters)
H9     The outcome of a shot accepted after a       M    Interface section 6.1 gives it: the new     hmc8 bench case             passes
       patch write start is not listed                   patch, whole                                patch_hold (lone shots and
                                                                                                     pairs II apart)
=====  ===========================================  ===  ==========================================  ==========================  ==========

3. Closure of hmc8
==================

A reading of the derivative's first closure, of its records and of the
views of both revisions gave the findings of the following table, with
the severities of section 1.

=====  ===========================================  ===  ==========================================  ==========================  ==========
ID     Failing case                                 Sev  Fix                                         Covered by                  Status
=====  ===========================================  ===  ==========================================  ==========================  ==========
D1     The views and the flow's stage reports time  S    One extraction for every stage report, the  make views and views-b      passes
       with the flow's via resistance and no             ECO stage, the clock check and the views'   (HMC Integration Notes,     (B: +0.412
       corner factor, so revision B's views read         SPEF (flow/extraction.tcl). Output paths    section 7.5), run 012,      against
       0.09 ns under the sign-off, and its fast          read 55 ps low at the fast corner because   make check-release-layouts  +0.436 ns)
       setup 55 ps under                                 the flow's timer takes a reference pin's
                                                         early arrival (safe side, left as is)
D2     At II = 4 the backpressure run fills the     M    A run with clk at 5 ns, where the rates     make hmc8-bench (12 runs)   passes; gap
       FIFOs in 90 cycles, so the slow fill is not       match within 200 ppm (first full after                                  at 120 MHz
       reached on hmc8                                   210,000 cycles); at the datasheet's                                     listed
                                                         clocks the locked bench cannot reach it
D3     The crossing search in shift mode was        M    The sign-off searches both modes: 1,480     sign-off crossings of run   passes
       listed as never run                               crossings of hmc8 in shift mode, each       012 (9 of 9)
                                                         under a listed entry
D4     CI checked for openroad and yosys, not for   M    make check-commands looks for every         make check-commands with    passes;
       the commands that the build calls                 command the build calls, from .ci/run       the equivalence checker     seen to fail
                                                                                                     left out of PATH
D5     The design description script of both        M    Renamed scripts/patched_design.py           make hmc8-sources,          passes
       patched levels is named for revision B                                                        make revb-sources
D6     Hold into the SRAMs' write data was left     S    0.15 ns of hold uncertainty at the SRAM     run 012, sign-off hold      passes
       at +0.032 ns as extracted on hmc8, since          clock pins in the flow's own repair, for    +0.057 ns
       the repair on estimates lost 0.11 ns there        hmc8 (flow/macro_hold.tcl)
=====  ===========================================  ===  ==========================================  ==========================  ==========


4. Release 1.1 and the Speed Grade
==================================

A reading of release 1.1 and of the plan for the speed grade hmc8f gave
the findings of the following table.

=====  ===========================================  ===  ==========================================  ==========================  ==========
ID     Failing case                                 Sev  Fix                                         Covered by                  Status
=====  ===========================================  ===  ==========================================  ==========================  ==========
G1     The runs table gives hold at the slow        M    Hold at the fast corner in every row        runs/README.rst, against    fixed
       corner for some runs and at the fast one          measured there, and rows timed at the       the records and
       for others under one heading                      slow corner only marked                     runs/signoff.csv
G2     hmc8's routed-netlist proof takes 41 to      S    The tree stage's repair rebuilds cones      make hmc8-equiv-final       passes
       60 minutes: the tree stage's repair               (RSZ-9903), 679 points undecided. The       (3.5 min with the rebuild,  (39 s on
       rebuilds 410 cones, which the hints of            routed netlist is proved against the        proof 39 s); link job       hmc8)
       synthesis no longer lead through                  placed one after that is proved against     seen failing on a NOR2
                                                         the RTL (tools/README.rst section 4);       made NAND2
                                                         hmc8f's repairs swap no pins
G3     A clone holds no tags, so the README's       M    Releases named by commit in a table;        make check-release-layouts  passes
       tags name nothing                                 runs/release_1.1_layouts.txt holds hmc,     (6 of 6 equal)
                                                         hmc_b and hmc8
G4     CI never runs revision B's bench on its      M    make revb-bench in CI; CI in six lanes      .ci/run from a clean clone  fixed
       patched RTL                                       side by side (scripts/ci_lanes.py), hmc8's  on its own at 8 threads
                                                         bench without coverage and mutants          (16/16 in 19 min, run 015)
G5     A review row names the equivalence           L    Row D4 speaks of the equivalence checker    grep of the four tool       fixed
       checker by its command                                                                        names outside tools/
G6     The race run reaches three fifths of the     M    Listed as a bench weakness (tb/README.rst   hmc8f bench at 7.407 ns     listed
       clk cycle at a period of 7.5 ns                   section 9); hmc8f runs at 7.407 ns, where   (16 of 16 passed)
                                                         it reaches five
=====  ===========================================  ===  ==========================================  ==========================  ==========

5. Speed Grade Plan
===================

A reading of specification section 15 by a reader who had no part in it,
working its budgets, hold, crossings, power and bench through with
numbers, gave the findings of the following table. Those marked open are
listed and not yet fixed.

=====  ===========================================  ===  ==========================================  ==========================  ==========
ID     Failing case                                 Sev  Fix                                         Covered by                  Status
=====  ===========================================  ===  ==========================================  ==========================  ==========
J1     The 7.0 ns reset bound reaches only the      M    flow/reset_arrival.tcl (make                run 015, make               fixed
       synchronizers; assertion through the              reset-arrival) times the fall of both       hmc8f-reset-arrival and
       reset tree to the ready ports takes about         resets through the flip-flops' reset pins   make hmc8-reset-arrival
       4 to 5 ns, two thirds of a cycle                  to every output, at the slow and the fast   (4 of 4 ports at both
                                                         corner, one a session. Sections 15.5 and    corners); seen failing on
                                                         3.2 give the delay to each handshake port   a wrong port name
                                                         and what the chip must allow for
J2     CI runs hmc8f's early sign-off but not its   M    An hmc8f bench lane in CI                   .ci/run, hmc8f-bench-only   fixed
       bench at 7.407 ns                                 (make hmc8f-bench-only)                     passed in 902 s (run 015)
J3     Shift mode's thinnest hold is sens_rst_n     L    Stated in section 15.5                      run 014b timing             fixed
       into u_flush_sync (+0.049 ns), not the
       shot inputs
J4     Height-bank address and write-enable paths   L    Section 15.4 lists the slack of the SRAM    run 015, make               fixed
       also lie within 1.5 ns (+1.05 to +1.2 ns)         inputs within 1.5 ns. Height banks 0 and 2  hmc8f-macro-pins on   
                                                         come to about +1.07 to +1.23 ns on hmc8's   hmc8f's and hmc8's layouts
                                                         layout with the raised lead, and lie at
                                                         +1.71 ns or more in run 014b
J5     The hmc8f column of 15.3 is run 014a's       L    Column named as run 014a                    run 014 record              fixed
J6     The 0.4 ns lead for the 2P read is after     L    Section 15.3 counts the lead after OCV      run 014b's worst 2P read    fixed
       OCV (about 0.52 ns stated), and the loop          (0.95 L - 0.10 M), so the 2P read needs     (+0.160 ns) and A_DIN
       budget omits the -0.7 ns macro setup              0.37 ns after OCV, about 0.52 ns as         path (+0.795 ns), broken
                                                         measured. The loop has 6.96 ns              down in run 015
                                                         (7.407 - 0.25 - 0.90 + 0.70) with the
                                                         -0.7 ns write-data setup
J7     The FIFO fill takes 117 to 133 cycles at     L    Corrected in section 15.6                   hmc8f bench                 fixed
       7.407 ns, not 90
J8     Fast-corner access is 2.30 to 2.51 ns        L    Corrected in section 15.4                   Liberty, run 014b           fixed
J9     15.5 drops the caveat that the power         L    Section 15.5 gives the power as an          run 014 sign-off (power     fixed
       figure is no bound, and scales VDD only           estimate on the sign-off's workload and no  41.27 mW; ir VDD 3.01 mV,
                                                         bound, and the static drop of VDD (0.25%)   VSS 2.80 mV)
                                                         and VSS (0.23%) against the limit of 3%
=====  ===========================================  ===  ==========================================  ==========================  ==========

6. Area Recovery
================

A reading of the area-recovery work (the compact outline hmc8c, its plan,
limits and floorplan check) and of the hand-off of every configuration
gave the findings of the following table, with the severities of
section 1.

=====  ===========================================  ===  ==========================================  ==========================  ==========
ID     Failing case                                 Sev  Fix                                         Covered by                  Status
=====  ===========================================  ===  ==========================================  ==========================  ==========
L1     The metal fill drew on TopMetal2 (28% after  S    Fill view and the project's density call    Makefile (no fill target),  fixed
       fill), which belongs to the chip because          withdrawn. Every configuration is handed    HMC Integration Notes,
       the block's grid ends on TopMetal1, so the        off unfilled, and the chip fills every      section 10
       filled GDS put shapes on the chip's layer         layer over the block
L2     The reset assertion delay to the handshake   M    make revb-reset-arrival times it on         make revb-reset-arrival:    passes
       outputs was timed on revision A, hmc8 and         revision B's final layout with its views'   shot_ready at 6.676 ns
       hmc8f but not on revision B                       SPEF, and make signoff runs the report for  slow and 2.658 ns fast,
                                                         every configuration                         against 6.670 and 2.657 ns
                                                                                                     on revision A
M1     The area goal of hmc8c (a die of at most     M    hmc8c is sized by its die, and its          make hmc8c-check-floorplan  passes
       1,886,800 um2) contradicts the rule of 53%        starting utilization follows from the die   (58.9% against 59 +/- 3),
       starting utilization                              and its halos. The floorplan check reads    seen failing with a side
                                                         each plan's own target and halos            halo of 20 um (250 cells
                                                                                                     within the halos);
                                                                                                     floorplan DEFs of hmc and
                                                                                                     hmc8 rebuilt unchanged
M2     The filled view's density could never pass.  M    As L1. Density, TopMetal2's above all, is   HMC Integration Notes,      fixed
       With TopMetal2 empty the kit's density deck       the chip's check after its own fill over    section 10
       fails TM2.c (25%) on any block, and the kit       the whole die
       allows no waiver
M3     The limits file of hmc8c was absent at       L    None needed: the locked limits are copied   signoff/hmc8c.toml, which   no fault
       first                                             unchanged as signoff/hmc8c.limits.toml      includes it
=====  ===========================================  ===  ==========================================  ==========================  ==========

7. Review of Section 16
=======================

A reader who had no part in specification section 16 (the compact outline
hmc8c) read the requirements and the plan and worked cases through the
section with numbers, on the layout of run 017a. Each finding, its fix and
the run or check that covers it are listed in the following table, with
the severities of section 1. Runs 017b and 017c were made after the
reading, and run 017c is the layout in sign-off. Cases that held were the
outline arithmetic and the areas of the plan, the macro places and the
rows, the SRAM pins and the pin segments, the grid's straps and supply
points, the track counts, the clock figures, the scan chains and spare
counts, and the routing and path group figures against the logs.

=====  ===========================================  ===  ==========================================  ==========================  ==========
ID     Failing case                                 Sev  Fix                                         Covered by                  Status
=====  ===========================================  ===  ==========================================  ==========================  ==========
N1     The flow's macro step keeps cells 40 um off  S    The soft keep-out of 40 um is kept for      runs 017a, 017b and 017c;   stated
       every macro edge at global placement, so          hmc8c, as for hmc and hmc8, since with 10   make hmc8c-check-floorplan
       the 10 um side halos give global placement        um the first routes overflowed 2,604        (NOTE keepouts, 12.4% of
       no room, and 58.9% is not the utilization         tracks and 1 was left at the end. Section   the rows, 67.3% on the
       it sees (67.3% on the rows it may fill)           16.3 states the hard halos, the keep-outs   rest)
                                                         and the band that legalization, the tree
                                                         and the repair may use, and 16.2 gives
                                                         both utilizations. The floorplan check
                                                         prints the keep-outs as a note
N2     The keep-outs cover the west ends of the     M    Sections 16.4 and 16.6 give the keep-outs   run 017c (u_ingest ->       stated
       ingest, shot and fitter channels, so the          as the cause of the accumulator read        u_ingest +0.717 ns,
       accumulators' read registers stand about          group's slack, with the distances (median   rdata[8] 419 um from its
       300 um from their pins and the read nets          322 and 325 um). hmc8 has the same          pin)
       are buffered. Sections 16.4 and 16.6 gave         keep-outs, and its released layout is
       other causes                                      unchanged
N3     The buses across the evaluator channel are   M    Section 16.4 lists the measured crossings   runs 017a and 017c (530     fixed
       counted as about 140 horizontal and 168           of hmc8, 017a and 017c, tie-offs included,  nets at the mouth, fullest
       vertical wires, and said to be those of           against the tracks, and ties the fullest    gcell 95%)
       hmc8. The routed layout has 548 nets at the       gcell to them. The claim that the buses
       mouth (445 in hmc8) and 248 tie-offs across       are those of hmc8 is dropped
       each pin halo
N4     The 53% of section 7.1 and the requirements  M    Section 16.1 names both departures and      run 017c; make              fixed
       and the halos of at least 40 um of section        their reason, the die goal of               hmc8c-check-floorplan
       7.2 and the plan are replaced without being       signoff/hmc8c.limits.toml, and points to    (58.9% against 59 +/- 3)
       named, and the 10 um halos are argued from        this review. The argument from the check's
       the check's own range                             range is dropped
N5     clk stood at 763.20 um, 96 um west of the    M    clk at 859.44 um and the reset, scan and    run 017c; make              fixed
       middle of the south edge where section 8.1        test pins at 759.44 to 959.44 um            hmc8c-check-floorplan (209
       places it                                         (flow/plan_hmc8c.tcl), clear of patch_lo's  of 209 pins)
                                                         halo at 1,022.96 um
N6     The timing account misstates hmc8's worst    M    Section 16.6 breaks the worst 2P and 1P     runs 017a and 017c (macro   fixed
       read (two inverters, not one buffer),             reads of hmc8, 017a and 017c down term by   pin and path group timing
       leaves out the local lead and two groups          term, lists every group of the three final  of the final layouts,
       that lost slack, and puts a swing that            layouts, and gives the causes the reports   hmc8's of run 012)
       comes at the detailed route down to the           show: the lead on patch_hi's read, the
       repair's buffers                                  keep-outs on the accumulator read, and the
                                                         data path on the refresher and the
                                                         evaluator
N7     The spare reach is sampled every 10 um on    L    Section 16.5 says how the check samples     make hmc8c-check-floorplan  stated
       the bottom edge of each row. Sampled finer,       and gives the finer figures, 98.0 um        (93.6 um, run 017c)
       the farthest row point of 017a is 98.0 um         (017a) and 98.4 um (017c). The check is
       from a cluster, not 94.1 um                       unchanged
N8     The IR estimate holds as a mean, but the     L    The grid keeps hmc8's pitches and offsets   sign-off of run 017c        stated
       last VDD strap ends 84.66 um short of the         (22 VDD and 23 VSS straps). Section 16.5    (VDD 0.237%, worst in the
       east edge of the die, over the correction         states the east gap and leaves the figure   east strip, section 16.7)
       registers                                         to the sign-off's IR check and its worst
                                                         location
N9     Smaller errors: the areas of the plan        L    Corrected in section 16 and the plan        runs 017a and 017c          fixed
       comment, the global route's wire length           (1,825,760 and 1,097,578 um2, 1,716,442 um
       given as the route's, the SRAM supply pins        routed, VDD! over the lowest 38.8 or 47.0
       and obstruction, antenna diodes inside a          um, no diodes, about 2,081,000 um2). Every
       hard halo, the die with 40 um halos, and          figure names run 017a, 017b or 017c
       figures of an unnamed run
=====  ===========================================  ===  ==========================================  ==========================  ==========

8. Review of Release 1.3
========================

A reading of release 1.3 found the cases of the following table. Their
IDs carry the prefix Q, because section 1 already uses P.

=====  ===========================================  ===  ==========================================  ==========================  ==========
ID     Failing case                                 Sev  Fix                                         Covered by                  Status
=====  ===========================================  ===  ==========================================  ==========================  ==========
Q1     The views of hmc8c read hold 14, 8 and 3 ps  M    Traced by corner into timer, wires and      run 019 (HMC Integration    stated
       above the sign-off's at the slow, typical         constraints: the views' extraction reads    Notes, section 7.5)
       and fast corners, and hmc8's 3 and 2 ps at        7 to 8 fF more on stacked shot-input wires
       slow and typical, on the unsafe side, with        (13.5 of hmc8c's 13.1 ps at slow). The
       the cause not traced                              models' hold arcs read up to 33, 21 and
                                                         11 ps optimistic, and the model writer
                                                         takes no margin from the constraints, so
                                                         the chip keeps that margin at every port
Q2     flow/macros.tcl and flow/rows.tcl take the   M    The macro step, the row cuts and the        a copy of plan_hmc8c.tcl    fixed
       pin edge as south for R0 and MY and north         floorplan check stop on R90, R270, MXR90    with height3 in R90 stops
       for every other orientation, so an SRAM in        and MYR90 with the macro named (FLW 903,    (FLW 903; FLW 906 and the
       R90, R270, MXR90 or MYR90 would get its           FLW 906), since the SRAM grid crosses       floorplan check alike);
       halos and row cuts on the wrong edge              upright Metal4 supply pins. hmc, hmc8 and   floorplans of hmc, hmc8,
       without a message                                 hmc8c rebuild with the same DEF digests     hmc8c unchanged
Q3     hmc8c draws 38.33 mW against hmc8's          L    Cause from the breakdown of specification   make power-breakdown on     stated
       37.15 mW with the same RTL and workload and       section 17.3: equal activity on every       runs 017d and 018
       4% less wire, 1.2 mW of it in the clock and       register, clock and macro pin; +1.206 mW
       the macros, with no cause given                   in the clock network, from sg13g2_buf_8
                                                         leaves (272 of 288) where hmc8 has
                                                         sg13g2_buf_4 (306 of 360); macros +0.003
                                                         mW. The layout is released and kept
=====  ===========================================  ===  ==========================================  ==========================  ==========

9. Review of Section 17
=======================

A reader who had no part in specification section 17 (the low-power grade
hmc8lp) read the requirements and the plan and worked cases through it on
the layout and power check of run 020. The findings, their fixes and the
checks that cover them are listed in the following table, with the
severities of section 1 and L for low. Cases that held were every gating
condition in each mode at the RTL (reset of each domain alone and
together, scan shift and capture, back-to-back accesses to one address, a
configuration packet between shots, backpressure and the clear), the
output register's invariant through reset and traffic, the qualified uses
of the input register, the nested delay-register gates, the ingest's
bypass, the enables' timing (worst setup +1.709 ns at the refresher's
write-data gate, slow corner; worst hold +0.240 ns at a height bank's
read gate, fast corner; the input gate from shot_valid at +2.392 ns), hold
between gated and free branches (+0.077 ns register to register), the
crossing table (equal to hmc8's), the scan chains, the spares and the
clock gates kept by synthesis.

=====  ===========================================  ===  ==========================================  ==========================  ==========
ID     Failing case                                 Sev  Fix                                         Covered by                  Status
=====  ===========================================  ===  ==========================================  ==========================  ==========
T1     The plan expects 8.52 mW from the gated      M    Section 17.4 gives the measured saving of   run 020 (power check and    fixed
       registers, and they saved 7.11 mW. The            each group beside the expected and states   make power-breakdown)
       delay registers saved 0.67 against 1.39:          the error. The goal is met with 5.7 mW to
       the method scales a register's whole power        spare, so no change was made for it
       by its closed share, and without the load
       multiplexer their inputs follow the busy
       source bus (0.177 toggles against 0.055)
T2     No proof ties hmc8lp's RTL to hmc8's at the  M    make output-proof proves by k-induction     make hmc8lp-output-proof    passes
       ports. Three runs of the equivalence              from reset that idle stages carry tag zero  (also in CI and in
       checker of hmc8's RTL against hmc8lp's            and no result and that corr_tag and         hmc8lp's checks); seen
       netlist ended undecided, pointing at              corr_data are zero while corr_valid is      undecided on a gate that
       corr_tag and corr_data, whose equality            low, which makes the output gate exact.     drops the cycle after a
       rests on the output register's invariant          Section 17.5 states what the equality at    response
                                                         the ports rests on
T3     The slow clock check on record was the run   M    The check was run again on the final        make signoff-hmc8lp (run    fixed
       on the copy with one gate cut, written            layout by make signoff-hmc8lp (gated        020)
       into the level's build folder                     branches +0.071 ns, skew 0.139 ns, lead
                                                         0.535 ns)
T4     test_mode holds every new gate open in       L    Stated in section 17.5. The block has no    section 17.5                stated
       capture as well as in shift, so logic that        test coverage target, and the existing
       feeds only a gate's enable is not observed        gates behave in the same way
       and the SRAM read-data registers capture
       the idle macros' outputs
T5     Section 17.5 says every enable derives from  L    Corrected: read_pending has no reset, as    section 17.5                fixed
       registers that the reset clears, but              in hmc8, and follows a reset request
       read_pending has no reset
T6     in_data is unknown from reset to the first   L    Section 17.5 states it. Every use of        bench (12 runs);            stated
       shot, and the check from X sends no shot          in_data is qualified by in_valid, which     make hmc8lp-xcheck
                                                         is reset, acc_notice included
T7     17.2 gives about 2.9 uW for a quiet          L    Corrected to 5.1 uW on the free clock,      section 17.2 and 17.4       fixed
       flip-flop (5.1 to 5.3 uW on the free              and the method stated
       clock), and 17.4's text names clock-pin
       power and leaf share where the table uses
       whole register power
T8     Section 8.1 lists three clock gates, and     L    Section 8.1 names the 51 more of hmc8lp,    this section                fixed
       this review has no rows                           and this section lists the review
=====  ===========================================  ===  ==========================================  ==========================  ==========
