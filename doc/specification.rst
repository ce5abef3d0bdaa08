.. ==========================================================================
.. specification.rst : height-map correction engine specification
.. ==========================================================================

=============================================
Height-Map Correction Engine (HMC) Datasheet
=============================================

1. Design
=========

The height-map correction engine turns height samples of a mask blank into a
per-shot focus and deflection correction for the column of an e-beam mask
writer. Capacitive and optical sensors deliver samples on two valid/ready
streams in the sensor clock domain. The ingest unit calibrates each sample and
accumulates it into the sum and count of its node on a 32 x 32 grid. The
fitter relaxes a grid of heights toward the node means under a thin-plate
bending penalty. The refresher turns each 4 x 4 neighborhood of heights into
the 16 coefficients of a bicubic B-spline patch and keeps four patch rows
ahead of the writing sweep. The evaluator fetches the patch of each shot,
computes the height and both slopes with time-shared multiply-add units, and
emits a 64-bit correction exactly 28 core cycles after the shot was accepted.

The block is one flat level, ``hmc``, implemented in IHP SG13G2 at 120 MHz
with about 32,000 cells and eight SRAM macros. Revision A is taped out first.
Revision B adds two changes as metal-only ECOs on the revision A routed
database (section 12).

The port-level behaviour, packet formats, register map and the outcome of
every conflict are given in the interface description (doc/interface.rst).
This document gives the architecture, arithmetic, timing and physical plan.

2. Data Flow
============

The units and their sizes are listed in the following table. The cell
counts are those of the first synthesis (section 13).

========================  ==================================================================  ==============================
Unit                      Module                                                              Memories
========================  ==================================================================  ==============================
Sensor FIFOs (2)          hmc_sensor_fifo                                                     flip-flops, 8 x 32 each
Ingest                    hmc_ingest, hmc_ingest_arbiter                                      acc0, acc1 (1P 512x32)
Fitter                    hmc_fitter, hmc_fitter_window, hmc_fitter_update                    height0 to height3 (1P 256x16)
Refresher and window      hmc_refresher, hmc_refresher_column, hmc_refresher_row, hmc_window  patch_lo, patch_hi port A
Evaluator                 hmc_evaluator, hmc_eval_array, hmc_mac                              patch_lo, patch_hi port B
Configuration and status  hmc_regs
Clear sequencer           hmc_clear
Resets and synchronizers  hmc_reset_sync, hmc_sync
Clock gates               hmc_clock_gate
Memory wrappers           hmc_acc_ram, hmc_height_ram, hmc_patch_ram
========================  ==================================================================  ==============================

The number of multiply-add units is the parameter NUM_MAC (6 to 8). The
initiation interval is II = ceil(32 / NUM_MAC), that is 4 cycles with eight
units, 5 with seven and 6 with six. NUM_MAC is reported in the status word.

3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

Two clocks are defined. They are asynchronous to each other.

==========  ==========  ===========  ==========  ============================================
Clock       Period      Frequency    Tolerance   Domain
==========  ==========  ===========  ==========  ============================================
clk         8.333 ns    120 MHz      +/-100 ppm  Everything but the FIFO write sides
sens_clk    40 ns       25 MHz       +/-100 ppm  Sensor ports, FIFO write pointers and data
==========  ==========  ===========  ==========  ============================================

The timing is signed off at the periods in the table. The tolerances bound
the ratio of the two clocks, which sets the FIFO fill rate of section 6.
sens_clk runs while rst_n is low and may stop at any other time. Samples in
the FIFOs are kept.

Only the two sensor FIFOs, the reset synchronizers and two level
synchronizers cross between the domains. The FIFO pointers cross in Gray code
through two-stage synchronizers (hmc_sync). The FIFO data words are written
in the sens_clk domain and read in the clk domain only at entries that the
synchronized write pointer shows as full.

3.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer (hmc_reset_sync) in each domain that they reset.

rst_n resets the whole block, both sides of the sensor FIFOs included. It
reaches the sens_clk domain through its own synchronizer. After rst_n is
released, the clear sequencer zeroes the accumulator and height memories
(section 5.5) and the patch window is emptied. While rst_n is low, and until
the clear ends, shot_ready, sens_cap_ready and sens_opt_ready are low and
corr_valid is low. They do not fall at once. The fall of rst_n clears a
reset synchronizer, runs through the reset tree and clears the output's own
flip-flop, which takes several ns (section 15.5 gives the delays of hmc8 and
hmc8f), and the chip must not take these outputs as valid until that delay
after rst_n falls. The sensor side learns of the clear from a clk flip-flop
that holds "reset or clearing" (its reset value is 1), synchronized into
sens_clk.

sens_rst_n resets only the sensor side of the two FIFOs, and only in part. It
drops both sensor ready outputs at once (their flip-flops are cleared
asynchronously) and holds them low until the third sens_clk edge after its
release, so the first transfer can come at the fourth edge. It does not
reset the FIFO write pointers, which stay frozen because no transfer is
accepted. The clk side sees a synchronized copy of sens_rst_n and, while it
is asserted, flushes each FIFO by stepping its read pointer, one entry a
cycle, up to the synchronized write pointer. No pointer ever moves by more
than one Gray step across the crossing, and eight cycles empty a FIFO. A
sample that was already in a FIFO may still be taken in the first three clk
cycles after sens_rst_n falls. Later samples still in the FIFO are dropped.
The grid, the heights, the patch window and the shot path keep running.

The minimum reset lengths are listed in the following table.

============  ===========================  ============================================
Reset         Minimum length               Reason
============  ===========================  ============================================
rst_n         4 sens_clk periods, 160 ns   The sens_clk synchronizer must see it
sens_rst_n    2 sens_clk periods, 80 ns    The clk side must see it and flush
============  ===========================  ============================================

With REFRESH_CTRL at its reset value, shot_ready rises at the 663rd rising
edge of clk after the release of rst_n, whether or not a packet waits (two
edges of the reset synchronizer, the clear of 512 cycles and the fill of
row 0), so the first transfer can come at the 664th edge.

Both resets may be asserted and released in any order and at any time with
respect to either clock. A transfer on a stream is never accepted while the
logic behind that port is in reset.

3.3 Modes
---------

The block has two timing modes.

=======  =========  ==========  ==================================================
Mode     scan_en    test_mode   Clocks
=======  =========  ==========  ==================================================
func     0          0           clk 8.333 ns, sens_clk 40 ns, unrelated
shift    1          1           clk 40 ns, sens_clk 40 ns rising 10 ns before clk
=======  =========  ==========  ==================================================

test_mode bypasses the reset synchronizers (each domain's reset is then the
reset pin itself), forces the test enable of every clock gate, and holds the
memory enable of every SRAM low, so that every flip-flop is controllable and
observable and the macros are quiet during shift.

4. Arithmetic
=============

This section defines every computation bit-exactly. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity). sat16(x) limits x to the range
-32768 to 32767. All values are two's complement integers.

4.1 Calibration
---------------

Each sensor has a gain g (unsigned 16 bits, 1.0 = 0x4000) and an offset o
(signed 16 bits). A sample's raw height r (signed 16 bits) becomes::

    cal = sat16(((r * g) >>> 14) + o)

4.2 Accumulation
----------------

Each node (row, column) has one 32-bit word: a signed 24-bit sum in bits 23:0
and an unsigned 8-bit count in bits 31:24. A sample adds cal to the sum and 1
to the count. A sample whose node already has a count of 255 is dropped and
the word is unchanged, so that the mean stays consistent. The sum cannot
overflow, because 255 x 32768 is below 2^23. A sum loaded by a packet wraps
modulo 2^24.

4.3 Fitter update
-----------------

The fitter sweeps the grid in raster order (row 0 first, column 0 first in
each row) and updates each node in place (Gauss-Seidel). Every value that an
update reads is the memory's value at the time of that update, so the
neighbors earlier in raster order are already updated in this sweep. For node
(r, c) with height h, sum s and count n::

    B  = 20*h - 8*(N + S + E + W) + 2*(NE + NW + SE + SW) + (NN + SS + EE + WW)
    dd = (n*h - s + dither(k_data)) >>> k_data
    db = (B + dither(k_bend)) >>> k_bend
    h' = sat16(h - dd - db)

N is node (r-1, c), S (r+1, c), W (r, c-1) and E (r, c+1), and NN, SS, WW, EE
lie two nodes away. Neighbors outside the grid are mirrored about the edge
node: index -1 reads index 1, -2 reads 2, 32 reads 30 and 33 reads 29.

A plain truncating shift would bias every step downward, and a node with few
samples could stop up to 2^k / n units away from its mean. Each shift
therefore adds a dither offset that runs through every value from 0 to
2^k - 1 over 2^k consecutive sweeps, so the average step is exact::

    dither(k) = bit-reversal of the low k bits of sweep_count

sweep_count is the number of sweeps completed since the last reset or clear
(16 bits, the value in the status word while the sweep runs).

The update converges when the relaxation factor n / 2^k_data + 64 / 2^k_bend
stays below 2, where 64 is the stencil's largest gain. At a count of 255 this
gives the stable range below. Writes outside the range are clamped to it.

==========  =======  =======  ========  ==========================================
Shift       Minimum  Maximum  Reset     Reason for the limits
==========  =======  =======  ========  ==========================================
k_data      8        11       8         255 / 256 + 64 / 64 < 2; slower above 11
k_bend      6        11       8         as above
==========  =======  =======  ========  ==========================================

The reference model sweeps the grid at both ends of the range, with counts of
255 and of 1, and compares the heights with the least-squares solution of the
same energy (``make model-check``). At a count of 255 the RMS error stays
within 2 units. At a count of 1 the data term moves a height by 1/2048 per
sweep at k_data = 11, and the dithered integer steps settle up to 1% of the
solution's RMS away from it (17 units against 1,940 at k_data = 11 and
k_bend = 6), which is the stated bound there.

4.4 Patch coefficients
----------------------

Patch (i, j), for patch row i and patch column j from 0 to 31, uses the
heights of node rows i-1 to i+2 and node columns j-1 to j+2, clamped to the
grid. Its control points are P[a][b] = H[clamp(i-1+b)][clamp(j-1+a)], where a
runs along x (columns) and b along y (rows). With the integer basis matrix::

    M6 = [[ 1,  4,  1, 0],
          [-3,  0,  3, 0],
          [ 3, -6,  3, 0],
          [-1,  3, -3, 1]]

the refresher computes, for k and l from 0 to 3::

    V[a][l] = sum over b of M6[l][b] * P[a][b]
    C[k][l] = sum over a of M6[k][a] * V[a][l]
    Q[k][l] = (C[k][l] + 128) >>> 8

M6 is six times the uniform cubic B-spline basis matrix, so C is 36 times the
patch's power-basis coefficients. The worst coefficient of a 16-bit height
map is four times the largest height, so the magnitude of C is at most
144 x 32768 and that of Q at most 18,432. Q therefore fits in 16 bits with margin, and no height
map overflows it. The surface that the evaluator computes is
z(u, v) = sum of Q[k][l] u^k v^l, which is 36/256 of the height surface.

4.5 Evaluation
--------------

A shot carries x and y (24 bits each). Bits 23:19 select the patch column
j = x[23:19] and row i = y[23:19]. The fractions are u = x[18:3] and
v = y[18:3] (unsigned 16 bits, 65536 = 1.0). Every multiply-add is::

    mac(a, b, c, s) = ((a * b + 2^(s-1)) >>> s) + c

with s = 16 for products with u or v and s = 12 for products with a gain. The
32 operations of a shot are listed in the following table.

=====  ==================================================  ========
Count  Operation                                           Result
=====  ==================================================  ========
4      t1 = mac(Q[k][3], v, Q[k][2], 16), k = 0..3         t1_k
4      t2 = mac(t1_k, v, Q[k][1], 16)                      t2_k
4      p_k = mac(t2_k, v, Q[k][0], 16)                     p_k
4      d1 = mac(3*Q[k][3], v, 2*Q[k][2], 16)               d1_k
4      q_k = mac(d1_k, v, Q[k][1], 16)                     q_k
1      z1 = mac(p_3, u, p_2, 16)
1      z2 = mac(z1, u, p_1, 16)
1      z = mac(z2, u, p_0, 16)                             z
1      e1 = mac(p_3, 3*u, 2*p_2, 16)
1      zu = mac(e1, u, p_1, 16)                            z_u
1      f1 = mac(q_3, u, q_2, 16)
1      f2 = mac(f1, u, q_1, 16)
1      zv = mac(f2, u, q_0, 16)                            z_v
1      focus = sat16(mac(z, K_FOCUS, OFFSET_FOCUS, 12))    focus
1      magx = sat16(mac(zu, K_MAGX, 0, 12))
1      magy = sat16(mac(zv, K_MAGY, 0, 12))
1      rot = sat16(mac(zv - zu, K_ROT, 0, 12))
=====  ==================================================  ========

The difference zv - zu is formed by an adder outside the multiply-add units.
Gains are signed 16 bits with 12 fraction bits (4096 = 1.0).

The value bounds that set the datapath widths follow from the B-spline's
partition of unity and are listed in the following table. The multiply-add
units take an 18-bit signed a operand and a 19-bit signed b operand (3u
needs 19 bits), and produce a 21-bit signed result, so no intermediate
value wraps.

=======================  ==========  =============================================
Value                    Bound       Source
=======================  ==========  =============================================
Q[k][l]                  18,432      144 x 32768 / 256
p_k                      9,220       12 x 6 x 32768 / 256, plus rounding
q_k                      13,830      12 x 9 x 32768 / 256, plus rounding
t1, t2, d1 (Horner)      92,160      5 x 18,432
z, z_u, z_v              55,296      six times the largest p_k
zv - zu                  110,592
gain products            917,504     110,592 x 8 + 32,768, before sat16
=======================  ==========  =============================================

5. Units
========

5.1 Sensor FIFOs
----------------

Each FIFO holds eight 32-bit samples in flip-flops, with 4-bit Gray pointers.
The write side accepts a sample in each sens_clk cycle in which valid and
ready are high. Ready is a registered output. It is high when the FIFO has
room, the sens_clk domain is out of reset, sens_rst_n has been released for
two sens_clk edges, and the synchronized "reset or clearing" flag is low.
The read side offers the oldest sample to the ingest.

5.2 Ingest
----------

A round-robin arbiter takes at most one sample per cycle from the two FIFOs,
alternating when both hold samples. A sample with any of bits 21:16 set is
dropped and sets the sticky status bit RSVD_SAMPLE. Otherwise it is
calibrated (section 4.1) and accumulated (section 4.2) into its node. Memory
acc0 holds the even columns and acc1 the odd ones, at address
{row[4:0], column[4:1]}.

The update is a read, an add and a write. The macro gives read data 6.4 ns
after the clock at the slow corner, so the read data is registered at the
macro's pins before the add. The write follows the read by two cycles, so one
macro takes at most one sample every two cycles. Both sensors at full rate
into one column parity need 50 Msamples/s of the macro's 60, or 0.42 per
cycle. A sample that meets an update of the same node still in flight takes
the newer sum from a bypass. Two updates of one macro can be in flight, and
the write follows the read by exactly two cycles, so only the update one
cycle ahead can be missed by the read, and one register of the previous
result serves as the bypass. The loop through the macro is one adder and one
multiplexer, closed in one cycle. A sample takes the gain and offset in force
when it is popped. An update starts on a macro only when its read and its
write both fall in free cycles: no packet (announced two cycles ahead), no
clear and no update two cycles earlier on that macro. Otherwise the ingest
waits, and the FIFOs absorb the delay.

A packet write to an accumulator word is ordered against the samples of that
node. Each sample counts either before the write, and is overwritten by it, or
after it, and is added to the written word. The samples that count after the
write are the latest ones of the node's stream, and every sample that enters
a FIFO after the packet has been accepted counts after it. A packet takes its
macro in its cycle 3, and no update is issued in that cycle or two cycles
before it. An update issued one cycle before has already read the word, so
the packet write cancels that update's write, and its sample counts before
the write. No update is issued in the packet's cycle, so no later sample
takes the cancelled sum from the bypass. The cancel costs no issue cycle.

The count-saturation compare (count = 255) drops the sample in revision A.
Revision B also uses it to set a sticky status bit (section 12).

5.3 Fitter
----------

Node heights are 16 bits in the units of a calibrated sample, held in four
banks. Bank {row[0], column[0]} holds the node at address
{row[4:1], column[4:1]}, so any 2 x 2 block of nodes hits each bank once.

A window of registers holds the 5 x 5 neighborhood of the node being updated.
Each step reads one new column of five heights (mirrored at the edges), reads
the node's accumulator word, computes the update (section 4.3) and writes the
new height to memory and into the window. The new column and the written node
have the same column parity, so three reads and the write fall on one bank,
and the fitter updates one node every four cycles when the banks are free.
The next node's update uses the new height of this one, so the update of one
node is computed within those four cycles.

FIT_CTRL selects stop, run continuously, or run a given number of sweeps.
Every start begins a new sweep at node 0 with the window reloaded from
memory. A stop or start takes effect when the step in flight ends (a node
step, or one of the three load steps that open each row), and the pending
write completes first. An interrupted sweep is not counted. Mode 2 reloads
its count at each start and after a clear, and with a count of 0 it acts as
a stop. sweep_count counts completed sweeps. It steps before the write of the
last node of a sweep, which still uses the old count for its dither.

Each node step reads column c + 3 of rows r - 2 to r + 2 (positions outside
the grid are not read, the window selects the mirrored taps instead), reads
the accumulator word of node (r, c + 1), and writes h' of node (r, c - 1).
The one-node lag of the write puts it on the bank of the reads.

The fitter has the lowest priority on the height banks and the accumulators.
A sweep takes 4,384 cycles on free banks, which is 4 cycles a node plus three
load steps at the start of each row. With the refresher at a quarter of each
bank and packets at a quarter of one bank, the fitter's unit testbench
measured 5,770 cycles (48 us), and with the refresher at 70% and the
accumulator port 85% busy about 17,000 cycles.

5.4 Refresher and patch window
------------------------------

The patch window holds four patch rows in two 2P macros (patch_lo and
patch_hi, 512 x 32 each). Patch row r is stored in slot r mod 4. One read of
both macros at address {slot[1:0], column[4:0], k[1:0]} returns row k of the
patch's coefficients: patch_lo holds {Q[k][1], Q[k][0]} and patch_hi holds
{Q[k][3], Q[k][2]}.

The window follows the sweep. SWEEP_START sets the first row F and the
direction. For an ascending sweep the window base starts at min(F, 28), rows
base to base + 3 are resident, and the base then moves to
max(base, min(last_row - 1, 28)), where last_row is the row of the last shot
that hit the window. A descending sweep is the mirror image: rows base - 3 to
base are resident, the base starts at max(F, 3) and moves to
min(base, max(last_row + 1, 3)). The base never moves back except by
SWEEP_START, so a sweep that straddles a row boundary never evicts a row that
it returns to. A shot that misses the window does not change last_row.

Each slot has a filled flag. A slot's flag is cleared when the slot is
emptied (reset, clear, SWEEP_START) or assigned to a new row. It is set only
when a fill has written all 32 patches of the slot's row since that event. A
patch write that started before it never counts.

The refresher chooses its next patch when the patch's height reads begin, up
to two patches ahead of its write. Filling comes first: among the resident
rows that are not filled, the rows at or ahead of the row that shot_ready
waits for come first, nearest first, and then the rows behind it, nearest
first. A fill continues from its slot's next column. Then, when REFRESH_CTRL
allows it, the resident filled rows are rewritten with fresh heights, round
robin, one whole row at a time, and after an abandoned rewrite the round
robin continues at the next slot. A window event (SWEEP_START, a base move,
a clear), hold, a refused rewrite start or a change of REFRESH_CTRL drops
the patches chosen but not started, and REFRESH_CTRL is checked again at
each start.

For each patch the refresher reads the new column of four heights (two
cycles on two banks) and keeps the column transforms V of the last four
columns, so a patch costs one column of reads except at the start of a row,
which reads four. A patch is written whole, in four consecutive cycles on
port A, k = 3 first, the order in which the evaluator reads it. The start of
a patch write is allowed by a grant from the evaluator, which gates the write
enable of the first word and is sampled only there. A refused fill start is
tried again on the next cycle. A refused rewrite start abandons the rest of
that row's rewrite, and the refresher moves on to the next row.

In revision A the grant is refused only in the cycle in which a shot of the
same slot enters the block (cycle 1, the input register). The slot is that
of the shot's row, whether the shot hits or misses and whether its row is
resident or not. A patch write that starts exactly three cycles after
the acceptance of a shot with the same slot and column writes each word in
the cycle in which that shot reads it, and the read data is undefined. Earlier
starts give the shot the new patch and later starts the old one, whole in
both cases. Revision A therefore allows rewrites only while no shots stream
(REFRESH_CTRL.REWRITE = 0 during a sweep). Fills never meet a fetch, because
no shot reads a slot that is not filled.

REFRESH_PASSES counts the patch rows written completely: a fill when its
filled flag sets, a rewrite when its column 31 is written. The base moves in
the cycle after the hit that moves it. The refresher takes 4 cycles a patch
along a row, 12 at a row start, and about 138 cycles a row fill. No packet
or shot is taken while shot_ready waits for a row, and the fitter yields
the height banks to the refresher, so that wait was at most 147 cycles,
with REWRITE set or clear, whatever came before it (run 024). With FILL
set, the four rows are all filled within 644 cycles of a window event (of
its end, for a clear) in revision A, 759 in revision B and 829 in hmc8 and
its grades, whatever the packets and shots do until the next event (bounds
derived in run 024).

5.5 Clear sequencer
-------------------

A clear starts after rst_n is released and on a write to CLEAR. It first
stops the ingest from taking samples and lets every ingest update, fitter
node and refresher patch in flight finish. The sequencer then has sole use of
the six single-port macros and writes zero to every word, 512 cycles. At the
end the patch window returns to its reset state (base 0, ascending, every
slot empty, no last_row, waiting for row 0 whatever SWEEP_START holds),
sweep_count and REFRESH_PASSES return to 0, the
fitter restarts at node 0 if FIT_CTRL says run, and the refresher fills from
an empty window. shot_ready is low from the cycle after the clear command is
decoded until the clear ends, and the sensor readies from at most the fifth
sens_clk edge after the clk edge that ends the decode cycle (a transfer at
that edge may still be taken). Registers and sticky bits keep their values.

5.6 Evaluator
-------------

A packet is accepted at most once every II cycles. shot_ready is a registered
output, low during II spacing, in reset and clearing, and, while
REFRESH_CTRL.FILL is set, while the row after last_row in the sweep direction
(before the first hit, the row F) lies in the grid and is not filled. With
FILL clear no row can fill, so shots are not held and are answered as misses
unless their row is still filled. After SWEEP_START the first shot waits for
row F, and the second for row F + 1, about 138 cycles later. A sweep that moves at most one row ahead of
last_row, and never behind the base or the first row F, therefore never misses.

The cycles of the evaluator pipeline are counted from the transfer, which
happens at the end of cycle 0. They are listed in the following table for
eight units.

=========  =====================================================================
Cycle      Stage
=========  =====================================================================
1          Input register at the west edge
2          Decode, hit test, configuration writes of group C, status sampled
3          Packet memory access (accumulators or heights)
3 to 6     Patch reads on port B, row k in cycle 6 - k
4 to 7     Patch data registered at the macros' pins
5 to 8     Coefficients registered at the operand multiplexers
6 to 21    Row polynomials, z, slopes and corrections
17         Gain writes and gain reads (group E)
22 to 27   Saturation, formatting and a fixed delay
28         corr_valid at the east-edge output register
=========  =====================================================================

A cycle number in the table is the cycle in which a register's output holds
the value, so the register was loaded at the edge that begins that cycle. A
macro access in cycle N has its address at the macro before the edge that
begins cycle N and its data at the pins within cycle N, so the patch row
read in cycle 3 is in the pin register in cycle 4 and in the coefficient
register in cycle 5.

The multiply-add units are pipelined in two stages. An operation issued in
cycle t takes operands a and b through its unit's operand multiplexer in
cycle t, from registers that hold them in cycle t. Operand c, the addend,
is taken through a second multiplexer in cycle t + 1 and added in the
unit's second stage. The result register holds the result in cycle t + 2
and feeds every unit's operand multiplexers, so a result can be used as a
or b two cycles after issue and as c one cycle after issue. The addend path
runs from a result register across the channel into the adder of the
second stage, and it is timed like every other register-to-register path. The operations of section 4.5 are placed by a modulo schedule with
initiation interval II, fixed in a table (rtl/hmc_schedule_pkg.sv, generated
by model/hmc_schedule.py). Values that must live longer than one cycle are
held in delay registers that the schedule allocates. Patch row 3 is read
first, because Horner's rule in u starts from p_3.

Read and write packets travel the same pipeline, so responses keep the order
of requests and also leave at cycle 28. A packet's memory access takes its
port in cycle 3, ahead of every other user. The evaluator announces it in
cycle 1, so that the ingest never starts an update whose write would fall in
that cycle.

The evaluator keeps the slot and a valid bit of each shot in cycles 1 to 6 in
registers, for the patch addresses. The valid bits of cycles 1 and 2 mark
every shot, because the hit is known only in cycle 2, and those of cycles 3
to 6 mark hits. Revision B's grant uses them (section 12).

Each multiply-add unit runs the operations of one shot in II consecutive
cycles, because packets can arrive at any spacing of II or more. The gains
pass through a local copy register that is read only in the cycles where the
schedule uses it, which keeps the cycle-17 ordering of section 5.7. The
multiply-add array's clock gate is open while a shot is in decode or a hit is
in cycles 3 to 25 (26 with eight units). Misses do not run the array.

5.7 Configuration and status
----------------------------

hmc_regs holds the calibration gains and offsets, the fitter shifts and run
control, the refresher control, SWEEP_START, the correction gains and the
focus offset, and the sticky status bits. Registers of group C take a write
at the end of cycle 2 of the write packet, and group E (the correction gains
and the focus offset) at the end of cycle 17, the stage that uses them. A
read samples a register in the cycle in which a write to it would take
effect, so a write applies to exactly the packets accepted after it, and a
read returns the last value written before it.

5.8 Unit Interfaces
-------------------

The units are joined in hmc.sv, which is the list of every internal signal.
The timing rules of the shared interfaces are listed in the following table.
Cycle numbers are those of the evaluator pipeline (section 5.6).

========================  ===============================================================
Interface                 Rule
========================  ===============================================================
c_wr, c_addr, c_wdata     Group C write in cycle 2 of the packet, taken at its end
c_rdata                   Combinational read of the register or status word at c_addr,
                          sampled by the evaluator in cycle 2
e_wr, e_addr, e_wdata     Group E write in cycle 17, taken at its end
e_rdata                   Combinational read of a group E register at e_addr, cycle 17
fit_start, sweep_start,   One-cycle pulses decoded combinationally from c_wr in cycle 2,
clear_start               so that the window and the clear flag change at its end
pkt_acc_notice[1:0]       Cycle 1: acc0 or acc1 will be taken by a packet in cycle 3
pkt_acc_*, pkt_hgt_*      Cycle 3: request on the macro pins, always granted
pkt_acc_rdata, _hgt_      Cycle 5: the registered read data of the cycle-3 read
fit_acc_*, ref_hgt_*      req held until gnt, which is combinational. Read data is
                          valid two cycles after the granted cycle
clr_acc_*, clr_hgt_*      Writes of zero. The sequencer drives them only after every
                          unit reported idle with hold asserted
hold, idle, restart       hold asks a unit to finish what is in flight and stop. idle
                          answers that it has. restart (clear_done) is a one-cycle pulse
                          at the end of the clear
hit, hit_row              Cycle 2 of a shot that hits the window. last_row changes at
                          its end
slot_row, slot_filled     The row assigned to each slot and its filled flag, from
                          registers
next_ready                From registers: the row that shot_ready waits for is filled,
                          or there is none
start_req, start_slot,    start_req is high in the cycle of a patch's first word.
start_gnt                 start_gnt is combinational from the evaluator's cycle 1 to 6
                          registers, and the first word is written only with it
patch_a_*                 Port A write, 64 bits, both macros at one address
patch_b_*, patch_rdata    Port B read in cycle 3 to 6, registered data two cycles later
========================  ===============================================================

6. Memories
===========

The eight macros are listed in the following table.

================  =================================  =======================  ===================================
Instance          Macro                              Use                      Users by priority
================  =================================  =======================  ===================================
acc0, acc1        RM_IHPSG13_1P_512x32_c2_bm_bist    Sums and counts          packet, clear, ingest, fitter
height0..height3  RM_IHPSG13_1P_256x16_c2_bm_bist    Heights, 2 x 2 banks     packet, clear, refresher, fitter
patch_lo, _hi     RM_IHPSG13_2P_512x32_c2_bm_bist    Patch window             port A refresher, port B evaluator
================  =================================  =======================  ===================================

Each macro is behind a wrapper that ties the BIST inputs off, ties A_DLY and
B_DLY to 1, uses full bit masks, and holds MEN low in test mode. At the slow
corner the macros give read data 5.0 ns (256x16), 6.4 ns (1P 512x32) and
6.6 ns (2P 512x32) after the clock, so every read is registered at the
macro's pins with no logic in between.

The port budgets are listed in the following table, as shares of port
cycles.

==================  ===========================================  =========
Macro               Users and their largest share                Fitter
==================  ===========================================  =========
acc0 or acc1        ingest 83%, packets 25%                      the rest
height bank         refresher 25%, packets 25%                   the rest
patch port A        refresher 100% (4 of every 4 cycles)
patch port B        evaluator, 4 reads every II cycles
==================  ===========================================  =========

The ingest figure is the worst case, both sensors at full rate into one
column parity. A packet on an accumulator takes its own cycle and the read
slot two cycles before it. With eight units (II = 4) a stream of accumulator
packets at the full packet rate leaves the ingest 0.25 updates a cycle,
below the 0.42 that both sensors need, so the ingest waits, the FIFOs fill
and the sensors are held by ready. With six units (II = 6) the ingest keeps
5 updates in 12 cycles, 0.417 a cycle or 50.002 Msamples/s at 8.333 ns,
against the sensors' 50.000 Msamples/s at 40 ns. Within the clock
tolerances of section 3.1 the sensors can be up to 160 ppm faster than the
ingest. At the full packet rate each FIFO then fills by about one entry in
30,000 cycles, ready falls when it is full, and the sensors are held until
room returns, so no sample is lost. Without accumulator packets the ingest
keeps 0.5 updates a cycle on each macro, and the FIFOs do not fill. Packets
to the accumulators are for test and configuration, not for the writing
sweep. The fitter reads sums that
may lack updates still in flight, and the order between them is free.

The 2P macro has no conflict handling. The project's simulation model of it
(tests/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv) returns X for a read that meets a
write of the same address in one cycle, so the testbench sees such a hazard.

7. Floorplan
============

7.1 Outline
-----------

Starting utilization is the standard-cell area after scan insertion, spare
cells and tie cells, before the clock tree and repair, over the core area
less the macros and their halos. It is 53%. The outline is about 1.6 : 1,
wide in x, along the shot flow from the west edge to the east edge.

The outline is fixed at RTL freeze from the measured areas of run 002 c
(NUM_MAC = 6), which are listed in the following table.

=========================================  =============  =============
Item                                       Plan (um2)     Fixed (um2)
=========================================  =============  =============
Cells after scan, spares and ties          660,000        587,122
Macros (2 x 79,720 + 4 x 28,127 +          573,248        573,248
2 x 150,650)
Halos of 40 um inside the core             220,000        245,687
Core                                       2,050,000      1,922,647
Starting utilization                       53%            53.2%
=========================================  =============  =============

The core is 1,753.92 x 1,096.20 um (3,654 sites of 0.48 um and 290 rows of
3.78 um, 1.60 : 1), and the die, with a margin of 10.08 um in x and
11.34 um in y, is 1,774.08 x 1,118.88 um (1.985 mm2). flow/floorplan.tcl
holds these figures.

7.2 Regions
-----------

The SRAMs block Metal1 to Metal4, and every signal pin of every macro lies on
its bottom edge. Metal5 runs horizontally, so a signal can cross a macro only
east to west, and a macro that is not flush with an edge cuts the region
behind it off in y. Every macro is therefore flush with an edge of the core,
or faces another macro across a channel, with its pins facing the logic that
uses them.

The regions are shown in the following sketch (north up)::

    +-------------+--------------------+---------------------------------------------+
    | acc0 (R0)   | sensor pins, FIFOs |          patch_hi (R0, pins south)          |
    |  ingest     |     fitter         |                                             |
    | acc1 (MX)   |                    |   evaluator: pin registers, MAC array,      |
    | shot pins   | config, refresher  |   schedule, correction           corr pins  |
    | height2/3 (R0)  fitter channel   |                                             |
    | height0/1 (MX) | clk, test pins  |          patch_lo (MX, pins north)          |
    +-------------+--------------------+---------------------------------------------+

The two patch macros face each other across the evaluator's channel, so both
halves of the 64-bit coefficient bus leave their pins into the channel and no
bus crosses a macro. The multiply-add units sit in the channel and to the west
of its mouth. The refresher's write bus enters the channel from the west. The
accumulator pair faces the ingest, and the height banks face the fitter.
Halos are at least 40 um, and no standard-cell row shorter than 14 um is left
beside a macro. The orientation of each macro follows from its pins. In R0 the pins are on
the macro's south edge, and in MX on its north edge.

7.3 Pins
--------

The pins are placed by edge as listed in the following table.

=======  ========================================================
Edge     Pins
=======  ========================================================
west     shot_valid, shot_ready, shot_tag, shot_data
east     corr_valid, corr_tag, corr_data
north    sens_clk, sens_rst_n, sens_cap_*, sens_opt_*
south    clk, rst_n, scan_en, test_mode, scan_in, scan_out
=======  ========================================================

8. Clock, Power, Scan and Spares
================================

8.1 Clock
---------

clk enters at the middle of the south edge and sens_clk on the north edge.
The trees are built by the flow with a skew bound of 0.15 ns, clusters of 8
(the kit's fanout limit) and buffers up to 300 um apart. The ten macro clock
pins (A_CLK of each single-port macro, A_CLK and B_CLK of each two-port
macro) are taken off the register tree and driven by a branch of their own
from the clock port, tapped about 0.5 ns ahead of the mean register arrival
at the slow corner, which gives the read paths that margin and raises hold
slack into the macros. At the fast corner the same branch leads by about
0.2 ns. The arrivals of the final layout are measured by
``make check-clocks``, and run 003 records them. Their hold times at
the slow corner are 0.85 ns on the address and 1.03 ns (2P) or 0.91 ns
(1P 512x32) on data and mask. After OCV the early tap is worth about 0.33 ns,
so about 0.5 ns of hold buffering is budgeted on each of the roughly 190 data
inputs that are not tied.

Clock gates (sg13g2_slgcp_1 behind hmc_clock_gate) gate the multiply-add
pipeline when no shot is in flight, the fitter's datapath when it is stopped,
and the configuration registers. The low-power grade hmc8lp adds 51 more
on registers that hold (section 17.4).

8.2 Power grid
--------------

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, and the block's supply pins are on TopMetal1. TopMetal2 is left to
the chip. The Metal5 straps are 1.00 um wide every 45.36 um, and the
TopMetal1 straps 2.20 um wide every 75.60 um. Each macro gets Metal5 straps
of 1.80 um every 15.12 um across its Metal4 supply pins. The
strap pitch is sized from the workload's power for a static drop within 3%
on each rail. The block's supplies are assumed to be fed only at the north
and south ends of each TopMetal1 strap, which is the worst case for the
chip's grid above.

8.3 Scan
--------

Scan flip-flops replace every flip-flop after the floorplan, and the chains
are stitched by location after global placement. There are eight chains,
seven on clk and one on sens_clk, so that no chain crosses a clock domain.
The chains of each clock are balanced within 10%, and none ends on a
synchronizer's first stage. scan_en is distributed by a buffer tree.
Each scan_out is the last flip-flop of its chain through a buffer, with no
lock-up latch, so a bit shifted in appears after exactly the chain's length
in shift cycles. Both resets stay high during shift.

8.4 Spare cells
---------------

Spare clusters are placed on a staggered grid before clock tree synthesis,
so that every point of the standard-cell rows lies within 100 um (straight
line) of a cluster. The reach is measured on the rows, not on the whole
core, because an ECO changes only cells, every cell lies in a row, and a
spare serves the logic near it. Points inside a macro are up to 159 um from
a cluster (the south-west corner of height0), and no placement of spares
can bring them within 100 um, since no cell can stand there. Their area is 3% of the cell area. A cluster holds logic
gates (NAND2, NOR2, inverter, MUX2, AND-OR) and one scan flip-flop, whose
clock is on a leaf of clk, whose reset is the core reset, and which is
stitched into a chain. Gate inputs are tied.

9. Timing Budgets
=================

The timing targets are listed in the following table. They hold at the slow
corner (1.08 V, 125 C) and the fast corner, with 5% OCV.

=================================  =============================================
Item                               Value
=================================  =============================================
clk, sens_clk                      8.333 ns, 40 ns; 40 ns for both in shift mode,
                                   sens_clk rising 10 ns before clk
Uncertainty                        0.25 ns setup, 0.05 ns hold
OCV                                5% early and late
shot_*                             3.8 ns input and output delay, on clk
corr_*                             4.2 ns output delay, on clk
sens_*                             16 ns input and output delay, on sens_clk
scan_*                             40% of the clock in each mode
Crossings and asynchronous inputs  set_max_delay of at most 8.0 ns; hold not
                                   checked in func mode, checked in shift mode
Drivers and loads                  sg13g2_buf_4, 20 fF on every port
=================================  =============================================

Every port is registered at its edge. A 2P read leaves
8.333 - 0.25 - 6.6 x 1.05 = 1.15 ns for the wire and the capture register's
setup, before the early macro clock. The multiply-add stage, the stencil sum
and the B-spline transform are each split so that no stage holds more than
one multiplier or one adder tree.

10. Names
=========

The level is ``hmc`` and its modes are ``func`` and ``shift``. The clocks are
``clk`` and ``sens_clk``. Port names start with ``shot_``, ``corr_``,
``sens_`` and ``scan_``. The testbench prints the figures ``shot_cycles``
(mean cycles between accepted shots in the sustained workload),
``mac_units`` (read from the status word) and ``latency_cycles``.

11. Verification
================

The reference model (model/hmc_model.py) implements sections 4 and 5.4
bit-exactly and generates the testbench's vectors. The self-checking
testbench (tb/hmc_tb.sv) is written from this specification and the
interface description. Its runs and what each covers are listed in
tb/README.rst.

The RTL is frozen at commit 28367c9, the last that changed rtl/. From then
on a change of the RTL needs a reason from a report, a review finding or a
failing test, and coverage runs in CI with the testbench.

12. Revision B
==============

Two changes are approved after revision A is taped out. Each is a metal-only
ECO of at most 30 gates, built from spares and existing cells.

The first refuses the start of a patch write while a shot of the same slot is
anywhere from its first cycle in the block (cycle 1) to its last patch read
(cycle 6). The evaluator's slot and valid registers of cycles 1 to 6 already
exist in revision A, where synthesis and the floorplan keep those of cycles
2 to 6 although nothing reads them. Revision A's grant already compares
cycle 1, so the change adds five 2-bit compares and an AND with the old
grant, 28 spare gates, and moves the grant's two loads to the new gate. The
refresher already moves on when a rewrite start is refused, so it is never
held on a row that shots keep reading.

The second sets the sticky status bit COUNT_SAT when a sample meets a node
whose count has saturated. The compare exists in revision A. The status bit
is driven in revision A through a kept gate with a tied input, so the ECO
connects a spare flip-flop's output to it, with the existing
write-one-to-clear strobe and the ingest's registered saturation flag, which
revision A keeps unread. It takes the flip-flop and two spare gates. The spare flip-flop already has its clock on a
leaf of clk, its reset on the core reset and its scan connection, so only its
D input and output change.

A testbench case for each change fails on revision A and passes on
revision B.

13. Measured Results
====================

The results are those of the whole sign-offs of run 025 (revision A and
revision B), both of which ended with SIGNOFF PASS, and of the project's
own checks on the same layouts. They are listed in the following table.

=================================  ======================  ======================
Item                               Revision A              Revision B
=================================  ======================  ======================
Setup slack, slow corner           +0.681 ns               +0.583 ns
Hold slack, fast corner            +0.053 ns               +0.053 ns
Cells at synthesis                 34,203                  34,229 (its own)
Standard-cell area, final          613,496 um2             613,496 um2
Starting utilization               53.5%                   same placement
Spares                             3.06% of the cells      28 and 3 spares used
Clock skew, clk, slow corner       0.116 ns                0.116 ns
Static IR drop                     0.22% at 33.1 mW        0.22% at 33.1 mW
Shot spacing and latency           6 and 28 cycles         6 and 28 cycles
DRC and LVS                        clean                   clean
=================================  ======================  ======================

14. Derivative hmc8
===================

14.1 Scope
----------

hmc8 is a new mask set of the same block with eight multiply-add units, so
that a shot is accepted every 4 cycles (30 Mshots/s). Its RTL is that of
revision A with both revision B changes written into the RTL and NUM_MAC =
8. It is laid out from synthesis in its own outline. Synthesis and the
floorplan keep no connection points for a later metal change (the registers
and the buffer of section 12), but the spare clusters of section 8.4 are
placed as in hmc. Its sign-off configuration is signoff/hmc8.toml,
and its sources are made by ``make hmc8-sources`` from rtl/ and tb/ with the
patches of eco/ and hmc8/ applied, so that they can be read and diffed as
RTL.

The differences from hmc are listed in the following table.

==============================  ======================  ======================
Item                            hmc                     hmc8
==============================  ======================  ======================
Multiply-add units (NUM_MAC)    6                       8
Shot interval II                6 cycles (20 Mshots/s)  4 cycles (30 Mshots/s)
Multiply-add slots per shot     36 (32 used)            32 (32 used)
Delay registers                 34 (568 bits)           43 (712 bits)
Array clock gate open           cycles 2 to 25          cycles 2 to 26
Status word, NUM_MAC field      6 (word 0x16 in 63:56)  8 (word 0x18)
Grant and COUNT_SAT             metal change (rev. B)   in the RTL
Core (um)                       1,753.92 x 1,096.20     1,804.32 x 1,126.44
Die (um)                        1,774.08 x 1,118.88     1,824.48 x 1,149.12
Spare clusters                  80                      88
==============================  ======================  ======================

Unchanged are the ports, packet formats, register map, clocks and their
tolerances, modes, resets and their minimum lengths, the memories and their
users, the pipeline of section 5.6 with corr_valid in cycle 28, the
constraints of section 9, the pin edges, the grid pitches and the scan
plan.

14.2 Schedule at II = 4
-----------------------

The 32 operations of section 4.5 fill all 32 slots of eight units in four
cycles. Each unit runs four consecutive operations of one shot, and the
units start one cycle apart, as listed in the following table (from
``python3 model/hmc_schedule.py --units 8 --report``).

======  ==========  =====================================
Unit    Cycles      Operations
======  ==========  =====================================
0       5 to 8      t1_3, d1_3, t2_3, q_3
1       6 to 9      t1_2, d1_2, t2_2, q_2
2       7 to 10     t1_1, d1_1, t2_1, q_1
3       8 to 11     t1_0, p_3, t2_0, z1
4       9 to 12     d1_0, p_2, q_0, p_1
5       10 to 13    f1, e1, f2, zu
6       12 to 15    p_0, z2, zv, z
7       17 to 20    focus, magx, magy, rot
======  ==========  =====================================

Cycles are those of section 5.6, and an operation's cycle is its issue
cycle. Units 0 to 5 start one cycle apart, unit 6 two cycles after unit 5,
and unit 7, which takes only the gain operations, in cycle 17. A unit is
busy in every cycle while shots arrive every 4 cycles, so a value that is
read after the next result of its unit replaces it is held in a delay
register. Patch row k is read in cycle 6 - k, and its coefficients are in
the coefficient registers from cycle 8 - k. They go to the operand
multiplexers of units 0 to 4, and Q[0][0] also to unit 6 (p_0). Five
operations take the addend one cycle after it was issued (f1 takes q_2, z1
and e1 take p_2, z2 and zu take p_1), through the second-stage path of
section 5.6. The gains are read in cycles 17 to 20 by unit 7 alone. The
last result is in unit 7's result register in cycle 22, which leaves
cycles 22 to 27 for saturation, formatting and the fixed delay, as in hmc.

At II = 4 port B of the patch macros reads four words every four cycles, so
it is busy in every cycle of a full-rate shot stream. Port A is the
refresher's. The grant of section 12 refuses a patch write start while a
shot of the same slot is in cycles 1 to 6, and shots of one row every
4 cycles keep such a shot there in every cycle. A rewrite of the row that is
being written is therefore refused and abandoned, and the refresher goes on
to the next row. Fills are not held, because a sweep never shoots a row
whose slot is being filled (section 5.6).

14.3 Outline
------------

The outline follows the rule of section 7.1 from the measured areas of the
first placement of hmc8 (run 010), which are listed in the following table.

=========================================  =============  =============
Item                                       Estimate       Measured
=========================================  =============  =============
Cells at synthesis, without buffers        38,000         36,138
Cells after scan, spares and ties (um2)    644,400        646,447
Macros                                     573,248        573,248
Halos of 40 um inside the core             246,000        245,687
Core                                       2,035,100      2,032,458
Starting utilization                       53%            53.3%
=========================================  =============  =============

The core is 1,804.32 x 1,126.44 um (3,759 sites and 298 rows, 1.60 : 1),
and with the margins of section 7.1 the die is 1,824.48 x 1,149.12 um
(2.097 mm2). flow/plan_hmc8.tcl holds these figures, and they are kept
from here on.

14.4 Floorplan
--------------

The regions of section 7.2 serve hmc8 unchanged. The west column keeps its
macros and channels, and the eight extra rows of the taller core go
between acc1 and height2/3, where the shot path leaves the west edge. The
patch macros stay flush with the east edge, so the evaluator channel
between them is 686.90 um tall (606.90 um of rows inside the halos) and
its mouth is 50.40 um further east than in hmc. The macros are listed in the
following table, in core coordinates of their lower left corners.

================  =============  =============  ==================
Instance          Orientation    x (um)         y (um)
================  =============  =============  ==================
acc0              R0             0.00           935.10 (flush)
acc1              MX             0.00           593.46
height0, 1        MX             0.00, 316.80   0.00 (flush)
height2, 3        R0             0.00, 316.80   268.38
patch_hi          R0             1,118.40       906.67 (flush)
patch_lo          MX             1,118.40       0.00 (flush)
================  =============  =============  ==================

The pins keep their edges. The shot pins span 387.16 to 593.46 um on the
west edge, the correction pins 219.77 to 906.67 um on the east edge, the
sensor pins 416.64 to 1,118.40 um on the north edge, and clk lies at the
middle of the south edge (902.16 um) with the reset and test pins within
100 um of it.

The coefficient path is unchanged in form. Each patch macro's 32 read data
bits leave its pins into the channel and are registered there (section
6). The four coefficients of a row then go to the operand multiplexers of
units 0 to 4, and the results of the eight units to those units whose
schedule reads them. No bus crosses a macro, since both macros face the
channel. The placer is left free inside the channel and to the west of
its mouth, where the units and their operand multiplexers are placed
together with their sources.

The channel has 1,445 horizontal tracks on each of Metal3 and Metal5 inside
the halos and, over the 685.49 um width of the macros, 1,428 vertical
tracks on each of Metal2 and Metal4. The evaluator's register-to-register
paths carry at most a 16-bit coefficient or a 21-bit result to eight
multiplexers each. The 2P read leaves the 1.15 ns of section 9 for one wire
to the pin register, which has one load as in hmc.

14.5 Power, Scan and Spares
---------------------------

The grid keeps the pitches of section 8.2 (TopMetal1 every 75.60 um), which
gives 24 straps of each net over the wider die, fed at their north and
south ends (signoff/hmc8_supplies.toml, generated from the floorplan).
The block's power is estimated at about 1.5 times hmc's 31.3 mW (run 005),
about 47 mW, because the evaluator's shot rate and unit count grow. This is
not a bound: the delay registers switch about 1.9 times as often, and
rewrites during a shot stream keep the refresher busy in every cycle. With
the evaluator's own share doubled the drop is still about 0.45%. Scaled
from hmc's 0.21% with the 2.8% longer straps, the static drop at 47 mW is
about 0.33%, against the limit of 3%. These are estimates. The signed-off
layout measured 37.1 mW and 0.22% on VDD (run 012).

The scan plan is that of section 8.3: eight chains, seven on clk and one on
sens_clk. Spares are placed by the same rule as in section 8.4. The larger
core takes 88 clusters, 20,543 um2 or 3.18% of the cell area at placement,
with every point of the rows within 95.2 um of a cluster (run 010).

14.6 Closure
------------

The flow repairs hold on estimated wires with a margin of 0.1 ns. On the
SRAMs' write-data pins the estimates read the short nets slower than they
extract at the fast corner, and the SRAMs' hold time of 0.31 to 0.37 ns
grows with the sharper slew, so 0.11 ns of the margin was lost there and
+0.032 ns was left. The flow therefore gives the ten SRAM clock pins of
hmc8 a hold uncertainty of 0.15 ns in its own repairs (0.05 ns of the
constraints and 0.10 ns for the loss). The sign-off reads the committed
constraints. The thinnest hold is then that of the shot inputs, +0.057 ns
at the fast corner, as in hmc, and the worst setup is the 2P read of
u_patch_hi at +0.812 ns (run 012).

15. Speed Grade hmc8f
=====================

15.1 Scope
----------

hmc8f is hmc8 at 135 MHz. Its core clock runs at 7.407 ns, so that a shot
every 4 cycles gives 33.75 Mshots/s, and it takes hmc8's place in the chip.
The RTL, the outline, the pin places and edges, the macro places, the power
grid, the scan plan and the spare plan are those of hmc8 (section 14). Its
sources are made by ``make hmc8f-sources`` from hmc8's with the patches of
hmc8f/, of which there are none, and its sign-off configuration is
signoff/hmc8f.toml. The differences from hmc8 are listed in the following
table.

==================================  =================  =================
Item                                hmc8               hmc8f
==================================  =================  =================
clk period (func mode)              8.333 ns           7.407 ns
Shot interval at II = 4             33.33 ns           29.63 ns
Shot rate                           30 Mshots/s        33.75 Mshots/s
Latency, 28 cycles                  233.3 ns           207.4 ns
Crossing and asynchronous bound     8.0 ns             7.0 ns
Synthesis and repair target         8.333 ns           7.407 ns
Macro clock lead, slow corner       0.50 ns            0.75 ns
==================================  =================  =================

sens_clk stays at 40 ns, scan shift at 25 MHz (40 ns for both clocks in
shift mode), and the port budgets in ns, the uncertainty and the OCV are
those of section 9. The crossing bound lies under one clk period, so that
no Gray pointer bit can reach its synchronizer a whole clk cycle after
another. The constraints are the files of section 9 with the period and
the bound set by level (HMC_CLK_PERIOD and HMC_CROSSING_NS, which the
build and the sign-off's mode variables give).

The period is 7.407 ns and not 7.5 ns because of the sensor clock. The
race run of the testbench needs sens_clk edges in every fifth of the clk
cycle. With 40 / 7.5 = 5 1/3 the edges step by a third of a cycle and fall
on three phases only, and the race run then fails on hmc8's sources (no
reference transfer in phase 0 of 5). With 40 / 7.407 = 5.4 they step by
0.4 of a cycle and fall on all five.

15.2 Starting Point
-------------------

hmc8's final layout (run 012), timed against the 7.407 ns constraints with
extracted wires (``make hmc8f-retime FROM=build/hmc8``), misses setup by
0.128 ns at the slow corner, with a total of -1.653 ns. Its ten worst path
groups by start and end unit are listed in the following table.

==============================  ============  =========
Start -> end                    Slack (ns)    Endpoints
==============================  ============  =========
u_patch_hi -> u_patch_hi        -0.128        32
u_patch_lo -> u_patch_lo        -0.088        32
u_ingest -> u_ingest            -0.073        269
u_evaluator -> u_evaluator      -0.034        679
u_patch_hi -> u_evaluator       +0.037        55
u_refresher -> u_refresher      +0.085        450
u_fitter -> u_fitter            +0.288        284
u_refresher -> u_fitter         +0.351        482
u_evaluator -> u_refresher      +0.886        96
u_ingest -> u_fifo_opt          +0.958        7
==============================  ============  =========

The patch groups are the port B reads into their pin registers (B_DOUT to
b_rdata), and the ingest group is the read of acc0 into its pin register.
Hold at the fast corner is unchanged by the period (+0.059 ns func, +0.057 ns
shift), and its worst paths are the shot inputs.

15.3 Timing Budgets
-------------------

Each budget below is the clk period less the setup uncertainty of 0.25 ns
and the late-derated macro or logic delay, before the capture register's
setup and the clock lead. The budget of the accumulator write data counts
the lead and the macro's setup in, and is what is left for the loop's
logic. The figures are listed in the following table,
with the slack of hmc8's layout at 7.407 ns (lead 0.495 ns) and that of
hmc8f's first final layout (lead 0.705 ns, run 014a).

===================================  ====================================  ===========  ===========
Path                                 Budget at 7.407 ns                    hmc8 layout  hmc8f
===================================  ====================================  ===========  ===========
2P read to pin register              7.407 - 0.25 - 6.6 x 1.05 = 0.227 ns  -0.128 ns    +0.143 ns
1P 512x32 read to pin register       7.407 - 0.25 - 6.4 x 1.05 = 0.437 ns  -0.073 ns    +0.252 ns
1P 256x16 read to pin register       7.407 - 0.25 - 5.0 x 1.05 = 1.907 ns  +1.164 ns    +1.413 ns
Accumulator write data (A_DIN)       7.407 - 0.25 - 0.90 + 0.70 = 6.96 ns  +0.203 ns    +0.900 ns
Accumulator enables (A_MEN)          one cycle less the lead               +0.350 ns    +1.297 ns
Evaluator product register           7.407 - 0.25 - 0.57 - 0.34 = 6.25 ns  -0.034 ns    +0.046 ns
Crossings (sample_data)              7.0 ns, less the capture setup        +4.55 ns     +4.55 ns
===================================  ====================================  ===========  ===========

A read into a pin register also pays the register's setup (about 0.32 ns)
and its load-enable multiplexer and wire (0.20 to 0.35 ns), about 0.6 ns in
all, so the 2P read needs about 0.6 - 0.227 = 0.37 ns of lead at its
register and the 1P 512x32 read about 0.16 ns. These leads are after OCV.
The setup check takes the register's clock early (x 0.95) and the macro's
late (x 1.05), so a macro clock arrival M and a lead L, both measured
without derates, leave 0.95 (M + L) - 1.05 M = 0.95 L - 0.10 M. With M
about 1.15 ns at the slow corner, the 2P read needs
(0.37 + 0.115) / 0.95 = 0.51 ns of measured lead at its register (0.52 ns
on run 014b's worst read below), and the 1P 512x32 read about 0.29 ns.
The local lead differs from the mean by the register's place on
the tree (0.339 ns at b_rdata[2] of patch_hi for a mean of 0.495 ns in
hmc8's layout).

The accumulator's read-add-write loop runs from the pin register through
the adder to A_DIN of the same macro, whose clock arrives a lead earlier,
so the lead is taken from the loop. After OCV it costs
1.05 (M + L) - 0.95 M = 1.05 L + 0.10 M, which is 0.90 ns at the lead of
0.75 ns. The macros' write data has a negative setup of about -0.7 ns at
the slow corner, which gives that time back. The loop therefore has
7.407 - 0.25 - 0.90 + 0.70 = 6.96 ns for the register's clock-to-output,
the adder and the wire, all late-derated. The evaluator's product paths
run from register to register through one multiplier and adder of a unit
(section 5.6), and no lead reaches them.

The worst 2P read and accumulator write of run 014b's final layout at the
slow corner, timed with the views' extracted wires (``make
hmc8f-macro-pins``, run 015), are broken down in the following table. The read is B_DOUT[3] of u_patch_hi
into b_rdata[3], and the write runs from u_ingest.write_bypass to A_DIN[21]
of u_acc1.

===============================================  ===========  =================
Term (ns)                                        2P read      Accumulator write
===============================================  ===========  =================
Period less setup uncertainty                    +7.157       +7.157
Lead after OCV, capture early less launch late   +0.542       -0.843
Macro access or register clock-to-output, late   -6.949       -0.409
Logic and wire, late                             -0.273       -5.835
Setup at the capture pin                         -0.317       +0.726
Slack                                            +0.160       +0.795
===============================================  ===========  =================

The read has 0.542 ns of lead after OCV against the 0.382 ns it needs.
Measured without derates its lead is 0.691 ns (macro 1.142 ns, register
1.833 ns), and it needs (0.382 + 0.114) / 0.95 = 0.522 ns.

15.4 Macro Clock Lead
---------------------

The lead of the macro branch (section 8.1) is raised from 0.50 to 0.75 ns
at the slow corner. At 0.25 ns more the reads of hmc8's layout would lie at
about +0.12 ns (2P) and +0.18 ns (1P 512x32), and the accumulator's A_DIN
at about -0.05 ns, which synthesis at 7.407 ns recovers with a faster
adder. The lead is paid by every SRAM input. In hmc8's layout at 7.407 ns
those within 1.5 ns of setup slack are the accumulator write data and
enables and the address and write enable of height banks 0 and 2, and the
0.25 ns more lead takes the height banks' to about +1.07 to +1.23 ns. In
run 014b's final layout only the accumulator write data and the enable of
acc0 lie within 1.5 ns, and the height banks' address and write enable lie
at +1.71 ns or more. The worst setup slack of these inputs at the slow
corner, timed with the views' extracted wires (``make hmc8f-macro-pins``,
with ``FROM=build/hmc8`` for hmc8's layout, run 015), is listed in the
following table.

==================================  ==============================  ==============================
SRAM input (ns)                     hmc8 layout, lead 0.495 ns      hmc8f run 014b, lead 0.688 ns
==================================  ==============================  ==============================
Accumulator A_DIN, acc0 and acc1    +0.203, +0.262                  +0.915, +0.795
Accumulator A_MEN, acc0 and acc1    +0.493, +0.350                  +1.276, +1.554
Height A_ADDR, banks 0 to 3         +1.323, +1.891, +1.431, +1.977  +1.801, +1.913, +2.073, +2.268
Height A_WEN, banks 0 to 3          +1.479, +2.309, +1.379, +1.695  +1.710, +1.973, +1.889, +2.225
==================================  ==============================  ==============================

At the fast corner the branch leads by about 0.27 ns, which raises hold
slack into the macros and lowers that from the macros' outputs, whose
access time of 2.30 to 2.51 ns at the fast corner leaves over 1.4 ns. The
lead cannot close the evaluator's product paths or the refresher's register
paths. Those are closed by synthesis and repair at 7.407 ns, and no RTL
change is needed.

The macro places are kept. The 2P reads are registered in the channel
next to the pins, and the lead, not a shorter wire, is what they lack.

15.5 Hold, Crossings, Resets, Power and IR
------------------------------------------

Hold is repaired as in hmc8, with 0.15 ns of hold uncertainty at the SRAM
clock pins in the flow's repairs (section 14.6). The shot inputs stay the
thinnest hold paths, because their budget of section 9 does not depend on
the period. In shift mode the thinnest is sens_rst_n into
u_flush_sync.stage1 (+0.049 ns in run 014b). Every crossing and
asynchronous input is bounded at 7.0 ns, and the longest crossing data path
of hmc8f's layout is 2.1 ns.

The 7.0 ns bound on rst_n and sens_rst_n covers only their way to the
reset pins of the synchronizers. Assertion goes on from there without a
clock. The fall of rst_n clears a synchronizer, runs through the reset tree
and clears the flip-flop behind each output. ``make hmc8f-reset-arrival``
(flow/reset_arrival.tcl) times it on the final layout, one corner a session
with the corner's extracted wires, from the fall of each reset at its pin
through the reset and set pins of the flip-flops to every output port. The
shortest (early-derated) and longest (late-derated) delay to each handshake
output is listed in the following table for hmc8f and hmc8 (run 015, make
hmc8f-reset-arrival and make hmc8-reset-arrival).

===============  ================  ================  ================  ================
Output (ns)      hmc8f, slow       hmc8f, fast       hmc8, slow        hmc8, fast
===============  ================  ================  ================  ================
shot_ready       4.126 to 4.562    1.604 to 1.774    4.660 to 5.152    1.829 to 2.022
corr_valid       3.239 to 3.584    1.294 to 1.432    4.618 to 5.109    1.837 to 2.033
sens_cap_ready   1.621 to 1.796    0.655 to 0.726    2.213 to 2.449    0.877 to 0.971
sens_opt_ready   1.596 to 1.769    0.648 to 0.717    2.235 to 2.473    0.885 to 0.979
===============  ================  ================  ================  ================

Until the longest of these delays has passed, an output can still show
its value from before the reset. The chip must therefore not take shot_ready, corr_valid,
sens_cap_ready or sens_opt_ready as valid until 4.6 ns after rst_n falls at
the block's pin (5.2 ns for hmc8), which is 0.62 of a clk cycle at
7.407 ns. corr_tag and corr_data are cleared within 4.34 ns. sens_rst_n
drops both sensor ready outputs 1.36 to 1.53 ns after its fall at the slow
corner. The longest assertion path to any output of hmc8f is 4.79 ns at the
slow corner (to scan_out[1], through a spare flip-flop), and the report
fails where one exceeds the 7.0 ns bound or a handshake output has no
assertion path.

The power of run 014's sign-off is 41.27 mW, of which the macros take
11.78 mW and the clock 7.25 mW. It is an estimate on the sign-off's own
workload, hmc8's vector set with clk at 7.407 ns at the typical corner over
164 us of simulation, and is no bound on the block's power, which follows
the traffic. It lies 11% above hmc8's 37.15 mW (run 012), against the 12.5%
of the clock. The grid of section 14.5 is kept. The static IR drop of each
rail, with the supplies held at the 48 supply points of the grid, is listed
in the following table (run 014).

=====  ==============  ============  =====  ========================
Rail   Worst drop      Average drop  Limit  Worst at
=====  ==============  ============  =====  ========================
VDD    3.01 mV, 0.25%  1.84 mV       3%     clkbuf_leaf_4_clk_macro
VSS    2.80 mV, 0.23%  1.77 mV       3%     clkbuf_7_7_0_clk
=====  ==============  ============  =====  ========================

15.6 Testbench at 7.407 ns
--------------------------

The bench runs are hmc8's twelve (section 14), each at 7.407 ns, since the
sign-off appends the design description's period. The 12th run sets its
own clk of 5 ns, which only sets the rate ratio of its slow fill. The
schedule of section 14.2 is counted in cycles and does not change, so a
shot is accepted every 4 cycles and corr_valid follows in cycle 28. At the
full packet rate the ingest keeps 0.25 updates a cycle, 33.75 Mupdates/s,
against the sensors' 50 Msamples/s, so the FIFOs fill within about 117 to
133 cycles and the sensors are held by ready, as in hmc8. The slow fill of
section 6 is therefore reached only by the 12th run, as in hmc8.

15.7 Closure
------------

Synthesis at 7.407 ns with a lead of 0.75 ns closed the reads and the
accumulator loop at the first run (run 014a, +0.046 ns), and left the
evaluator's product paths the worst. The repairs after the tree and the
global route then aimed at a setup margin of 0.05 ns and swapped no pins,
since the logic that pin swapping rebuilds slows the routed-netlist proof
(HMC8F_REPAIR in the Makefile, for hmc8f alone). The final layout of run
014b has +0.090 ns of setup at the slow corner as extracted, its worst
group the refresher's coefficient path, and +0.057 ns of hold at the fast
corner at the shot inputs. The macro lead measured 0.688 ns at the slow
corner and 0.263 ns at the fast one. No RTL change was needed.

16. Compact Outline hmc8c
=========================

16.1 Scope
----------

hmc8c is hmc8, at the same 120 MHz, in a die of at most 90% of the area of
hmc8, about 1.6 : 1 and wide along the shot flow. Its RTL, function and
schedule are those of hmc8 (sections 14.1 and 14.2). No RTL change was
needed, so there is no hmc8c/rtl.patch. Its sources are made by
``make hmc8c-sources`` from rtl/ and tb/ with the patches of eco/ and
hmc8/, and its bench runs are the twelve of hmc8 on those sources. The
sign-off configuration is signoff/hmc8c.toml, with the limits of hmc8 and
the die area goal in signoff/hmc8c.limits.toml and the supply points in
signoff/hmc8c_supplies.toml. The plan is flow/plan_hmc8c.tcl, and the flow
runs as ``make hmc8c-TARGET`` into build/hmc8c. As for hmc8, no connection
points for a later metal change are kept, and the repairs use the SRAM hold
uncertainty of section 14.6.

hmc8c departs from two rules of the block. Its starting utilization is not
the 53% of section 7.1 and the requirements, and its macro edges without
pins take halos of 10 um, not the halos of at least 40 um of section 7.2
and the plan. Both give way to the die goal of signoff/hmc8c.limits.toml
(at most 1,886,800 um2). The starting utilization follows from that die
(section 16.2), and the halos are derived in section 16.3. The section was
reviewed as a change of the architecture, and the findings and their fixes
are listed in the HMC Design Review, section 7.

Three layouts were made from the plan. Run 017a is the first floorplan.
Run 017b is a trial with the flow's soft keep-out at 10 um (section 16.3),
which was not kept. Run 017c has the outline, halos and macro places of
017a with clk moved to the middle of the south edge (section 16.4). It is
the layout in sign-off, and a figure without a run named is its own.

The differences from hmc8 are listed in the following table, with the
figures of runs 010 and 012 for hmc8 and of run 017c for hmc8c.

==================================  ======================  ===========================
Item                                hmc8                    hmc8c
==================================  ======================  ===========================
Sizing rule                         53% start (7.1)         die of at most 1,886,800 um2
Core (um)                           1,804.32 x 1,126.44     1,718.88 x 1,062.18
Die (um)                            1,824.48 x 1,149.12     1,739.04 x 1,084.86
Die area                            2,096,546 um2           1,886,615 um2 (90.0%)
Starting utilization (7.1)          53.3%                   58.9%
Utilization outside the keep-outs   57.4%                   67.3%
Hard halos                          40 um on all edges      40 um pin edge, 10 um others
Soft keep-out at global placement   40 um on all edges      40 um on all edges
Evaluator channel                   686.90 um               622.64 um
TopMetal1 straps, VDD and VSS       24 and 24               22 and 23
Spare clusters                      88                      81
Macro clock lead, final, slow       0.495 ns                0.380 ns
==================================  ======================  ===========================

Unchanged are the ports, packet formats, register map, clocks, modes and
resets, the memories and their users, the pipeline of section 5.6, the
constraints of section 9, the pin edges and their order, clk at the middle
of the south edge, the grid's pitches and offsets, the scan plan and the
spare rule.

16.2 Outline
------------

hmc8c is sized by its die area, and its starting utilization follows from
the die. The rule of section 7.1 (53%) stays that of hmc and hmc8. The
limit is 90% of 2,096,546 um2, rounded down to 1,886,800 um2. The margins of
section 7.1 (21 sites and 3 rows, 10.08 um in x and 11.34 um in y) are kept.
For each row count the widest die under the limit is taken. 281 rows and
3,581 sites give 1,739.04 x 1,084.86 um (1,886,615 um2, 1.603 : 1), which is
nearer 1.6 : 1 than 280 rows (1.614) or 282 rows (1.592). One more site
would give 1,887,136 um2, over the limit. The core is 1,718.88 x 1,062.18 um
(1.62 : 1). The areas of the outline are listed in the following table,
for hmc8 from its placement (run 010) and for hmc8c from run 017c.

=========================================  =============  =============
Item (um2)                                 hmc8           hmc8c
=========================================  =============  =============
Die                                        2,096,546      1,886,615
Core                                       2,032,458      1,825,760
Macros                                     573,248        573,248
Halos inside the core                      245,687        154,933
Rows (core less macros and halos)          1,213,522      1,097,578
Soft keep-outs beyond the halos            86,327         136,481
Cells after scan, spares and ties          646,447        646,427
Starting utilization                       53.3%          58.9%
Utilization outside the keep-outs          57.4%          67.3%
=========================================  =============  =============

The plan was set from the cell area of hmc8 (646,447 um2, run 010). Both
placements of hmc8c (runs 017a and 017c) measured 646,427 um2, also 58.9%,
and ``make hmc8c-check-floorplan`` holds it to the plan's 59% within 3
points. At global placement the flow also keeps cells out of 136,481 um2 of
rows beyond the halos (section 16.3), 12.4% of the rows, so global
placement fills the rest to 67.3%. The check prints these two figures as a
note and does not judge them.

The rule of 53% cannot be met in this die. At 53% the cells need
1,219,674 um2 of rows. With the halos of section 16.3 that is a core of
1,947,855 um2, and at 1.6 : 1 with the margins a die of about
2,010,600 um2, 96% of that of hmc8. With halos of 40 um on every edge of
this outline (224,234 um2) the die would be about 2,081,000 um2, 99.3% of
that of hmc8.

16.3 Halos
----------

In the LEF of each of the three SRAMs (1P 512x32, 1P 256x16 and 2P 512x32)
the signal pins lie within 0.26 um of the bottom edge, on Metal2, spread
over the whole width (2.19 to 683.30 um on the 2P macro). The macro
obstructs Metal1 and Metal3 over its whole area, and Metal2 and Metal4 in
part. Its supply pins are upright Metal4 stripes. VSS! runs over the whole
height, most VDD! stripes cover only the lowest 38.8 um (1P) or 47.0 um
(2P), and VDDARRAY! covers the rest (flow/pdn.tcl). The pin edge is the
south edge in R0 and the north edge in MX. The halo of each edge is
listed in the following table.

==================  ======  ===============================================
Edge                Halo    Reason
==================  ======  ===============================================
Pin edge            40 um   Access to the Metal2 pins, whose nets, tie-offs
                            included, leave the macro on Metal2 and Metal4
                            (section 16.4)
Other three edges   10 um   Keeps the rows and their Metal1 rails and the
                            core grid's Metal5 straps clear of the macro's
                            obstruction and its Metal4 supply pins
==================  ======  ===============================================

A halo of 10 um leaves 20 Metal2 and Metal4 tracks (0.48 um pitch) and 23
Metal3 and Metal5 tracks (0.42 um pitch) beside a macro for the wires that
pass it. The halos are hard placement blockages (flow/macros.tcl). The rows
are cut at the 10 um halo, and each row that enters the 40 um band along a
pin edge then loses the part across the macro and its side halos
(flow/rows.tcl). No piece of row under 14 um is left, as in section 7.2.

At global placement the flow's macro step adds soft keep-outs that reach
40 um from every macro edge (MACRO_PLACE_HALO in flow/config.mk, the same
for every level). They cover the band from 10 to 40 um beside each edge
without pins, and between facing macros they also cover the west ends of
the ingest, shot and fitter channels (section 16.4). Global placement keeps
cells out of them. The legalizer, the clock tree builder and the repair
buffers may use the band between 10 and 40 um, and spares are placed there
too. Against hard halos of 40 um on every edge, the 10 um side halos add
69,301 um2 of rows. Global placement does not fill them, but legalization,
the tree, the spares and the repair can use them. In run 017c the soft
keep-outs beyond the halos hold 4,108 um2 of cells after global placement
and 12,336 um2 in the final layout, of which spares take 3,975 um2, tie
cells 3,607 um2 and buffers 3,596 um2.

Run 017b set the soft keep-out to the side halo of 10 um. The three runs
are compared in the following table.

===========================================  ===============  ===============  ===============
Figure                                       017a             017b             017c
===========================================  ===============  ===============  ===============
Soft keep-out at global placement            40 um            10 um            40 um
clk on the south edge                        763.20 um        859.44 um        859.44 um
First global routes, overflowed tracks       924              2,604            943
Gcell edges over                             717              2,004            723
Overflow at the end of global routing        0                1 (Metal2)       0
Setup, slow corner, after detailed route     +0.720 ns        +0.659 ns        +0.649 ns
===========================================  ===============  ===============  ===============

With 10 um the first routes overflowed about 2.8 times as many tracks,
and the global route did not clear its last track, although setup was met
and the detailed route ended clean. The keep-out of 40 um is therefore kept for
hmc8c, as for hmc and hmc8.

16.4 Floorplan
--------------

The regions of section 7.2 serve hmc8c unchanged, in a core that is 85.44 um
narrower and 64.26 um lower than that of hmc8. The two patch macros face
each other across the evaluator channel, so both halves of the coefficient
bus leave their pins into the channel and no bus crosses a macro. The two
accumulators face each other across the ingest channel, and the height
banks face each other across the fitter channel, each with its pins into
the channel. The shot channel between acc1 and height2/3 has no pin edge
on either side, so its halos are 10 um, and the shot pins enter there. The
height banks side by side meet in their 20 um gap, which their two side
halos fill. The macros are listed in the following table, in core
coordinates of their lower left corners.

================  =============  =================  ==================
Instance          Orientation    x (um)             y (um)
================  =============  =================  ==================
acc0              R0             0.00               870.84 (flush)
acc1              MX             0.00               536.76
height0, 1        MX             0.00, 256.80       0.00 (flush)
height2, 3        R0             0.00, 256.80       257.04
patch_hi          R0             1,032.96 (east)    842.41 (flush)
patch_lo          MX             1,032.96 (east)    0.00 (flush)
================  =============  =================  ==================

The patch macros end 0.43 um short of the east edge, on the site grid, as in
hmc8, and acc1 and height2/3 start on a row boundary. Each channel is
measured between the macro edges that bound it, with its rows inside their
halos, as listed in the following table.

==========  =====================================  ===========  ===========  ===========  ===========
Channel     Between                                hmc8 (um)    hmc8c (um)   hmc8 rows    hmc8c rows
==========  =====================================  ===========  ===========  ===========  ===========
Ingest      acc0 pins and acc1 pins                150.30       142.74       70.30        62.74
Shot        acc1 and height2/3, no pins            206.30       160.94       126.30       140.94
Fitter      height2/3 pins and height0/1 pins      149.60       138.26       69.60        58.26
Evaluator   patch_hi pins and patch_lo pins        686.90       622.64       606.90       542.64
==========  =====================================  ===========  ===========  ===========  ===========

The soft keep-outs of section 16.3 cover the ingest channel west of
x = 456.64 um over its whole height between the pin halos, and the shot
and fitter channels west of x = 276.80 um. After placement these parts are
12.7%, 3.6% and 13.7% filled, against about 70% just east of the ingest and
fitter keep-outs (run 017c). hmc8 has the same keep-outs. The ingest's
logic, the accumulators' read registers among it, is therefore placed east
of x = 456.64 um, a median of 322 um (acc0) and 325 um (acc1) from the
A_DOUT pins, against 308 and 296 um in hmc8. Each read is still registered
with no logic in between (section 6), but over a long net, whose cost is
given in section 16.6. hmc8's layout is released and is not changed.

The tracks of the evaluator channel are recounted as in section 14.4, the
horizontal ones inside the halos and the vertical ones over the 685.49 um
width of the macros. They are listed in the following table.

==================  ===========  ===========  ===========
Layer               Direction    hmc8         hmc8c
==================  ===========  ===========  ===========
Metal3, Metal5      horizontal   1,445 each   1,292 each
Metal2, Metal4      vertical     1,428 each   1,428 each
==================  ===========  ===========  ===========

The nets that cross the boundaries of the evaluator channel in the routed
final layouts are listed in the following table. The mouth is the line of
the patch macros' west edges between the two macros, and a pin halo line
runs 40 um from a macro's pin edge.

===========================================  ===============  ===============  ===============
Nets across                                  hmc8 (run 012)   017a             017c
===========================================  ===============  ===============  ===============
The mouth                                    445              548              530
of these on Metal3, Metal5 and Metal2        289, 151, 10     370, 176, 8      339, 186, 6
of these in u_evaluator and u_refresher      186, 97          183, 144         172, 140
Per horizontal track inside the halos        15.4%            21.2%            20.5%
The east edge of the core                    67               67               67
patch_lo's pin halo line (tie-offs)          356 (257)        351 (248)        349 (248)
patch_hi's pin halo line (tie-offs)          389 (254)        383 (248)        382 (248)
===========================================  ===============  ===============  ===============

The refresher's write bus (64 data bits, 9 address bits and an enable)
enters the channel from the west, and corr_valid, corr_tag and corr_data
(67 bits) leave it at the east edge. Most of the nets at the mouth, however,
belong to the evaluator's and the refresher's own logic, which the placer
spreads on both sides of it. hmc8c has 19% more nets at the mouth than hmc8
on 10.6% fewer horizontal tracks. The fullest gcell of the global route,
(1267.2, 576.0) to (1296.0, 604.8) um, lies in this channel 224 um east of
the mouth and is at 95% (017a 97%, hmc8 96%). Each patch macro uses 84
signal pins and its clocks and ties 290 more (masks, BIST and delay
inputs), so 349 to 382 nets cross each pin halo, 248 of them from tie
cells, against 2,856 vertical tracks of Metal2 and Metal4 (13%).

The pins keep the edges and the order of section 7.3 and are fitted to the
new edges, as listed in the following table in core coordinates along each
edge.

=======  ==========================  =====================  =====================
Edge     Pins                        hmc8 (um)              hmc8c (um)
=======  ==========================  =====================  =====================
west     shot_*                      387.16 to 593.46       375.82 to 536.76
east     corr_*                      219.77 to 906.67       219.77 to 842.41
north    sens_*                      416.64 to 1,118.40     416.64 to 1,032.96
south    clk                         902.16                 859.44
south    rst_n, scan_*, test_*       802.16 to 1,002.16     759.44 to 959.44
=======  ==========================  =====================  =====================

The shot pins span the shot channel, the correction pins the evaluator
channel, and the sensor pins the north edge between acc0 and patch_hi. clk
lies at the middle of the south edge, as section 8.1 places it, with the
reset, scan and test pins within 100 um of it, clear of patch_lo's halo,
which starts at 1,022.96 um. In run 017a clk stood at 763.20 um, midway
between height1 and patch_lo, with the other pins at 663.20 to 863.20 um.
All 209 pins lie on their segments.

16.5 Power, Scan, Spares and Clock
----------------------------------

The grid keeps the pitches and offsets of section 8.2 (TopMetal1 every
75.60 um), which gives 22 VDD and 23 VSS straps over the narrower die, fed
at their north and south ends. That makes 44 and 46 supply points
(signoff/hmc8c_supplies.toml, generated from the floorplan), against 48 of
each for hmc8. The last VDD strap stands at x = 1,654.38 um of the die,
84.66 um from its east edge (hmc8 18.9 um), because a 23rd would fall
1.02 um outside the core. The Metal1 rails of the evaluator channel
therefore run 74.58 um past their last VDD via stack, under 19,904 um2 of
cells (49% of that strip, the correction output registers among them),
where hmc8 has 677 um2.

The power is taken as that of hmc8, 37.15 mW (run 012), because the RTL, the
clock and the workload are the same. A VDD strap of hmc8c carries on average
24/22 of the current of one of hmc8 over a 5.6% shorter length, so the
static drop scales by about 1.03, from 0.219% (run 012) to about 0.23% on
VDD. On VSS, with 23 straps, it scales by about 0.99, from 0.207% to about
0.20%. The limit is 3%. These are means over the straps and leave out the
east strip, so the sign-off's IR figure and the place of its worst drop
decide (section 16.7).

The scan plan is that of section 8.3. There are eight chains, seven on clk
of 603 to 604 flip-flops and one on sens_clk of 544. Spares are placed by
the rule of section 8.4, 3% of the final cell area with every point of the
rows within 100 um of a cluster. The smaller core takes 81 clusters,
20,532 um2 or 3.18% of the cell area at placement and 3.07% of the
667,737 um2 of the final layout. The floorplan check samples the bottom
edge of each row every 10 um and measures to the centre of each cluster,
and finds every row point within 93.6 um. Sampled every micron on the
bottom, middle and top of each row, the farthest point lies 98.0 um from a
cluster in run 017a and 98.4 um in run 017c, at the north edge of the core
(x = 810.72 um). The cells of a cluster lie within 27.6 um of its centre.

The clock is built as in section 8.1. With clk at the middle of the south
edge the tree builder put the registers at 1.439 ns at the slow corner,
against 1.867 ns in run 017a and 2.255 ns in hmc8. The macro branch of
flow/macro_clock.tcl adds delay buffers behind its root while the lead
exceeds 0.55 ns (0.50 ns and a tolerance of 0.05 ns). In 017c the first
buffer took the lead from above 0.55 ns to 0.320 ns (macros at 1.119 ns),
and the branch stopped there, where 017a took four buffers to 0.524 ns
(macros at 1.343 ns) and hmc8 seven to 0.472 ns. On the final layout as
extracted the lead is 0.380 ns at the slow corner (macros 1.033 ns,
registers 1.412 ns) and 0.162 ns at the fast one. This lies inside the
clock check's limits of 0.30 to 0.70 ns but below the 0.5 ns of section
8.1, against 0.501 ns in 017a and 0.495 ns in hmc8. The smaller lead costs
patch_hi's read about 0.09 ns (section 16.6).

16.6 Timing and Routing
-----------------------

The stages of runs 017a and 017c are compared with those of hmc8 (run 012)
in the following table. Timing is in func mode, setup at the slow corner
and hold at the fast one. Placement is timed with ideal clocks before any
hold repair, and its hold at the slow corner. The clock tree is timed on
placement wires, the global route on its estimates, and the routed stages
as sign-off extracts them.

==========================  ==============  ==================  ==================  ==================
Stage (setup / hold, ns)    Wires           hmc8                017a                017c
==========================  ==============  ==================  ==================  ==================
Placement                   placement       +0.15 / -0.51       +0.17 / -0.51       +0.18 / -0.51
Clock tree                  placement       +0.689 / +0.100     +0.711 / +0.100     +0.521 / +0.089
Global route                global route    +0.754 / +0.101     +0.757 / +0.083     +0.678 / +0.098
Detailed route and final    extracted       +0.798 / +0.059     +0.720 / +0.053     +0.649 / +0.073
==========================  ==============  ==================  ==================  ==================

The first global routes of 017c overflowed 943 tracks on 723 gcell edges
(017a 924 on 717, hmc8 1,845 tracks), and four extra iterations removed the
last of them. The global route estimates 2,413,852 um of wire (hmc8
2,493,766 um). The detailed route ended with 0 violations after four
iterations (231, 11, 2 and 0), with 1,716,442 um of wire and 316,164 vias,
against 1,789,682 um and 315,627 vias for hmc8. The global route is
compared with that of hmc8 by layer in the following table.

=======  ===============  ==========  ===============  ==========  ==========
Layer    hmc8 resource    hmc8 usage  hmc8c resource   017a usage  017c usage
=======  ===============  ==========  ===============  ==========  ==========
Metal2   135,556          33.2%       116,974          34.0%       34.3%
Metal3   234,502          28.5%       201,541          33.0%       32.8%
Metal4   326,837          21.6%       281,605          22.9%       22.7%
Metal5   474,588          12.6%       423,311          14.6%       14.6%
Total    1,171,483        20.7%       1,023,431        22.7%       22.7%
=======  ===============  ==========  ===============  ==========  ==========

The worst setup slack at the slow corner by start and end unit of each
final layout, as extracted, is listed in the following table with the
count of endpoints within 4 ns in parentheses. The groups are those of
``make hmc8c-path-groups-final`` (flow/path_groups.tcl), with every group
listed, on the final layouts of runs 012, 017a and 017c.

==============================  ===============  ===============  ===============
Start -> end                    hmc8 (ns)        017a (ns)        017c (ns)
==============================  ===============  ===============  ===============
u_refresher -> u_refresher      +1.011 (208)     +0.758 (200)     +0.649 (239)
u_patch_hi -> u_patch_hi        +0.798 (32)      +0.762 (32)      +0.677 (32)
u_evaluator -> u_evaluator      +0.892 (282)     +0.852 (294)     +0.680 (332)
u_ingest -> u_ingest            +0.853 (247)     +0.720 (300)     +0.717 (297)
u_patch_lo -> u_patch_lo        +0.838 (32)      +0.776 (32)      +0.791 (32)
u_patch_hi -> u_evaluator       +0.963 (44)      +0.959 (48)      +0.947 (43)
u_fitter -> u_fitter            +1.214 (240)     +1.315 (208)     +1.268 (636)
u_evaluator -> u_refresher      +1.812 (72)      +1.629 (131)     +1.712 (140)
u_ingest -> u_fifo_opt          +1.884 (7)       +2.534 (8)       +1.777 (8)
u_rst_core -> u_evaluator       +3.836 (13)      +2.440 (51)      +1.903 (69)
u_refresher -> u_fitter         +1.277 (482)     +1.194 (479)     +2.168 (56)
==============================  ===============  ===============  ===============

The refresher's coefficient path is the worst of 017c, and the evaluator's
product paths come third. The refresher's path, k_load[0] to
patch_wdata[15], has 6.983 ns of data path, against 6.892 ns in 017a
(k_load[1] to patch_wdata[62]) and 6.658 ns in hmc8 (k_load[0] to
patch_wdata[60]). Its clock terms, the capture clock less the launch clock
with the reconvergence pessimism given back, are -0.111, -0.107 and
-0.086 ns, and its cells differ between the layouts (35, 39 and 31 cells).
The evaluator's worst product path, in 017c from an issue register of
g_unit[5] to product[30], has 6.978 ns of data path, against 6.850 ns
(017a) and 6.791 ns (hmc8), with clock terms of -0.060, -0.035 and
-0.057 ns. Both groups therefore lose their slack mostly in the logic and
wire of the path, not in the clock. At the global route of 017c the five worst
endpoints were reads (acc1 rdata[13] at +0.678 ns and patch_hi b_rdata at
+0.700 to +0.706 ns), so extraction after the detailed route takes at
least 0.05 ns more from the refresher's paths and 0.02 ns more from the
evaluator's than the global route's estimates did. In hmc8 the same step
gave the worst path 0.044 ns back.

The worst read of patch_hi and of the accumulator pair in each final
layout is broken down in the following table, with the terms of section
15.3. The 2P reads are B_DOUT[2] (hmc8), B_DOUT[4] (017a) and B_DOUT[0]
(017c) of patch_hi into b_rdata, and the 1P reads are A_DOUT[12] of acc0
(hmc8), A_DOUT[10] of acc1 (017a) and A_DOUT[8] of acc1 (017c) into rdata.
They are timed by flow/macro_pins.tcl on each final layout with its
slow-corner extraction. The last two rows are measured without derates.

=====================================  ========  ========  ========  ========  ========  ========
Term (ns)                              hmc8 2P   017a 2P   017c 2P   hmc8 1P   017a 1P   017c 1P
=====================================  ========  ========  ========  ========  ========  ========
Period less setup uncertainty          +8.083    +8.083    +8.083    +8.083    +8.083    +8.083
Lead after OCV, capture less launch    +0.339    +0.342    +0.249    +0.275    +0.344    +0.251
Macro access, late                     -6.946    -6.967    -6.942    -6.760    -6.779    -6.795
Logic and wire, late                   -0.352    -0.375    -0.388    -0.427    -0.611    -0.501
Setup at the register                  -0.326    -0.321    -0.325    -0.318    -0.317    -0.321
Slack                                  +0.798    +0.762    +0.677    +0.853    +0.720    +0.717
Macro clock pin                        1.708     1.281     1.039     1.737     1.290     1.043
Lead at the register                   0.537     0.495     0.371     0.472     0.498     0.375
=====================================  ========  ========  ========  ========  ========  ========

The local lead of each read lies within 0.05 ns of the mean lead of its
layout (0.495, 0.501 and 0.380 ns). Against 017a, patch_hi's read loses
0.085 ns. Its lead fell by 0.124 ns, which costs 0.118 ns after OCV, and
the earlier macro clock gives back 0.024 ns of the OCV term 0.10 M of
section 15.3. The access is 0.025 ns faster, and the wire and the setup
take 0.017 ns more. Against hmc8 the shorter tree gives back 0.067 ns of
that term, but the lead is 0.166 ns smaller. patch_lo's read (+0.791 ns)
is 0.015 ns better than in 017a.

The accumulator read keeps the slack of 017a although its lead after OCV
fell by 0.093 ns, because its net now has one buffer for its load (max_cap,
0.262 ns) where 017a had two (0.178 and 0.212 ns). Its register,
u_ingest.u_acc1.rdata[8], stands 419 um (Manhattan) from A_DOUT[8], east of
the keep-out of the ingest channel (section 16.4). This distance sets the
group's slack. The read takes 0.501 ns of logic and wire, the buffer
included, against 0.388 ns on patch_hi's read. Against hmc8 the read has
0.136 ns less, of which 0.074 ns is logic and wire.

The other groups keep at least +0.9 ns. The refresher's paths into the
fitter, +1.194 ns in 017a, lie at +2.168 ns, so most fitter endpoints (636)
now have their worst path inside the fitter, at +1.268 ns. The reset's
recovery paths into the evaluator, from the core reset synchronizer
through 16 repair buffers, have +1.903 ns (017a +2.440 ns).

The accumulator loop into A_DIN, timed by flow/macro_pins.tcl as above,
has +1.278 ns on acc0 and +1.198 ns on acc1, against +1.195 and +1.017 ns
in 017a and +1.129 and +1.188 ns in hmc8 (run 012). The loop gains from
the smaller lead, which is taken from it. Hold on the shot inputs is set by
the repair margin of 0.1 ns on estimated wires and keeps +0.073 ns as
extracted (56 endpoints), against +0.053 ns in 017a and +0.059 ns in hmc8.
The spare flip-flops' scan paths come next, from +0.083 ns.

Run 017c closed on the outline, halos and macro places of the first
floorplan, with clk and the reset, scan and test pins moved. Its floorplan
check passed 12 of 12, global routing ended with no overflow and detailed
routing with no violation, and setup and hold were met at each stage. The
outline, halos, macro places and pin segments of flow/plan_hmc8c.tcl are
fixed from here on.

16.7 Closure
------------

The whole sign-off of run 017c's layout, run with ``--record``, ended with
SIGNOFF PASS hmc8c (29 passed). Its figures are listed in the following
table against those of hmc8 (run 012).

==============================  =========================  =========================
Figure                          hmc8 (run 012)             hmc8c (run 017c)
==============================  =========================  =========================
Die                             2,096,546 um2              1,886,615 um2 (90.0%)
Setup, func, slow               +0.812 ns                  +0.683 ns
Hold, fast, both modes          +0.057 ns                  +0.069 ns
Synthesis cells                 37,764                     37,764
Cell area, final                667,795 um2                667,737 um2
Utilization of the core         61%                        68%
Wire length                     1,789,682 um               1,716,442 um
Power                           37.15 mW                   38.33 mW
Static drop, VDD and VSS        0.219%, 0.207%             0.237%, 0.229%
clk skew, slow                  0.103 ns                   0.074 ns
Macro lead, slow                0.495 ns                   0.380 ns
==============================  =========================  =========================

The worst drop on VDD, 2.85 mV, lies at x = 1,717.87 um in the east strip
without a VDD strap (section 16.5), so that strip sets the figure, still
less than a tenth of the limit of 3%. The sign-off's first whole run, on
run 017a's layout, failed its parasitics check on one net (a spare
cluster's tie-low, whose route the sign-off's extraction read as two
pieces although its LVS passed). That layout was replaced by run 017c
for the clk pin, and the check passed on 017c. The project's own checks
on the final layout all pass, as listed in run 017's record.

17. Low-Power Grade hmc8lp
==========================

17.1 Scope
----------

hmc8lp is hmc8 at no more than 90% of its power on the workload, 33.4 mW
against the 37.15 mW of hmc8, so that a chip can take it in the place of
hmc8. Its function, clock, ports, outline, pin places and order, macro
places, grid, scan plan and spare rule are those of hmc8 (section 14), and
its floorplan is flow/plan_hmc8.tcl. Its sources are made by
``make hmc8lp-sources`` from rtl/ and tb/ with the patches of eco/, hmc8/
and hmc8lp/. hmc8lp/rtl.patch changes rtl/ alone, and
``make hmc8lp-tb-check`` shows that the patched tb/ equals hmc8's, so the
bench runs of hmc8lp are the twelve of hmc8 on the same vectors
(tests/cases/hmc8). The sign-off configuration is signoff/hmc8lp.toml, with
the limits of hmc8, the power goal and its workload in
signoff/hmc8lp.limits.toml and hmc8's supply points. The flow runs as
``make hmc8lp-TARGET`` into build/hmc8lp with the SRAM hold uncertainty of
section 14.6.

Power is measured as it was for hmc8. The sign-off simulates the routed
netlist on the bench's workload run (``+test=workload
+cases=tests/cases/hmc8``, 22,139 clk cycles or about 184,500 ns at
8.333 ns), in func mode, and the timer prices every pin with that activity
at the typical corner (1.20 V, 25 C) over the whole run. No other mode,
corner, window or workload is used in this section.

17.2 Power of hmc8
------------------

The power of hmc8 is broken down from the sign-off's per-instance report
and pin activity of the release 1.3 layout (run 018) by
``make hmc8-power-breakdown`` (scripts/power_breakdown.py), whose groups
add up to the sign-off's total. The groups are listed in the following
table, in mW.

==============  ======  ========  =========  ========  ======  =====
Group           Cells   Internal  Switching  Leakage   Total   Share
==============  ======  ========  =========  ========  ======  =====
Clock network   914     3.268     3.560      0.0004    6.828   18.4%
Registers       4,777   15.149    0.568      0.0033    15.720  42.3%
Combinational   36,644  1.297     2.824      0.0043    4.126   11.1%
Macros          8       10.442    0.027      0.0012    10.470  28.2%
Total                   30.156    6.980      0.0093    37.145
==============  ======  ========  =========  ========  ======  =====

Registers draw the most, and nearly all of it is internal power at the
clock pin, which a flip-flop of the kit spends on every edge whether its
output changes or not (about 5.1 uW for a quiet sg13g2_sdfrbpq_1 on the
free clock at 120 MHz). Only three clock gates
existed (the multiply-add array, the fitter datapath and the configuration
registers), and 41% of the registers sat behind them. The array's gate is
open in 48.0% of the cycles, the fitter's never in this workload (the
fitter does not run) and the configuration gate in 0.04%. Of the 4,777
registers, 2,070 change their output in less than 2% of the cycles while
their clock runs, and they draw 7.09 mW, with 2.12 mW more in the leaf
buffers that drive them.

The power by unit is listed in the following table, in mW. The clock tree
row holds the buffers of the tree, and each clock gate counts in its unit.

==============================  ======  ======
Unit                            Cells   Total
==============================  ======  ======
Evaluator, without the array    14,113  6.595
Multiply-add array              1,337   3.623
Refresher                       6,422   3.869
Patch macros (both)             595     8.908
Ingest, FIFOs and acc macros    4,298   3.549
Fitter and height macros        6,619   2.035
Spares                          1,715   0.466
Clock tree                      911     6.821
Others                          61,495  1.279
==============================  ======  ======

The accesses of the macros are listed in the following table, as the
share of clk cycles in which MEN is high and the energy that the Liberty
views give each access. The workload runs 2,766 responses, of which 2,635
are shots that hit (10,540 patch reads in fours), and 2,000 samples.

==============  ====  ============  ==========  ======  ============================
Macro           Port  Access share  Energy      mW      Use
==============  ====  ============  ==========  ======  ============================
patch_lo, _hi   A     39.3%         42.3 pJ wr  2.00    68 row fills of 128 words
patch_lo, _hi   B     47.6%         36.0 pJ rd  2.06    4 reads per hit, every one used
acc0, acc1      A     11.7%         36.0 pJ rd  0.48    1.29 per sample
height0..3      A     12.7-13.5%    14.2 pJ rd  0.21    about 1 per shot
==============  ====  ============  ==========  ======  ============================

Each row is one macro. Every patch word written in the workload belongs to
a fill of an empty row, and no rewrite runs, so no write of an unchanged
value can be left out. Every patch read belongs to a hit and is used. The
idle edges of the eight macros draw 0.32 mW in all, because the single-port
wrappers hold REN high and the patch wrapper holds A_WEN and B_REN high
while MEN is low, which the views price above the state with every enable
low.

The toggle rates of the wide buses, in transitions per bit and clk cycle,
are listed in the following table.

===============================================  ====  ======
Bus                                              Bits  Rate
===============================================  ====  ======
Patch read data and its pin registers            64    0.268
Refresher patch write data                       64    0.208
Multiply-add products                            159   0.191
Multiply-add results                             147   0.214
Delay registers (coefficients and held terms)    712   0.055
Height read data                                 64    0.038
Correction output                                64    0.112
Evaluator lane registers                         448   0.001
===============================================  ====  ======

The clock network draws 6.83 mW. The register branches of clk take 5.17 mW
in 461 cells and twelve levels, 3.40 mW of it in 350 leaf buffers (mostly
sg13g2_buf_4, mean fanout 6.4), the array's gated branch 1.10 mW, sens_clk
0.21 mW and the macro branch 0.35 mW.

17.3 hmc8c against hmc8
-----------------------

hmc8c draws 38.33 mW against the 37.15 mW of hmc8 with the same RTL,
workload and activity. Every register output, clock pin and macro pin
toggles the same in both runs (runs 017d and 018), so the macro accesses,
the clock ratio (4,612 sens_clk cycles) and the FIFO activity are equal.
Macros differ by 0.003 mW, registers by 0.033 mW and the combinational
logic by -0.053 mW, and the switching power of the wires rises by only
0.045 mW in all. The difference is the clock network's, +1.206 mW, and
almost all of it is internal power of its buffers (+1.136 mW). The tree
builder chose sg13g2_buf_8 for 272 of hmc8c's 288 clk leaf buffers, where
hmc8 has sg13g2_buf_4 at 306 of 360. A buf_8 draws 8.79 uW of internal power
at 120 MHz against 4.39 uW for a buf_4, and its higher fanout (7.9 against
6.4) saves little switching. The settings of the tree are the same for both
layouts, and the builder's log gives no reason for the larger leaves, so
the denser placement of hmc8c (68.3% against 61.2%) is the likely cause.
The compact outline has fewer levels (9 against 12) and 7.5 mm less tree
wire, which does not make up for it.

17.4 Savings Plan
-----------------

The registers that hold their value are the largest source of savings, so
the plan gates their clocks at the enable that already decides their load.
Each new gate is an instance of hmc_clock_gate (sg13g2_slgcp_1), whose test
enable is test_mode, so that every gated register is clocked in scan shift
and capture. Its enable is the register's load condition from registers of
the same clock one cycle ahead, so the gated register loads in exactly the
cycles in which it loaded before, and the load multiplexer goes. The
planned gates are listed in the following table with the hmc8 power of the
registers behind them and the expected saving in mW, which is each
register's power times the share of cycles in which its enable is low.

=========================================  =====  =====  =====  ========  ========
Registers                                  Gates  Bits   hmc8   Expected  Measured
=========================================  =====  =====  =====  ========  ========
Evaluator lanes, each at its load          7      448    2.28   2.26      2.26
Evaluator input, decode, memory requests   5      234    1.21   1.03      0.87
and output (transfer, in_valid, dec_acc,
dec_hgt, a response and the cycle after)
Delay registers by load cycle, inside      21     712    1.85   1.39      0.67
the array's gate
Refresher column buffer, column            3      448    2.14   1.82      1.53
transforms and patch write data
Ingest stages and the packet word          7      273    1.34   1.22      1.16
Read data at the pins of all eight SRAMs   8      192    1.11   0.80      0.64
Total                                      51     2,307  9.93   8.52      7.11
=========================================  =====  =====  =====  ========  ========

The measured column is the same registers' power in hmc8lp's sign-off
(run 020) against hmc8's. The expected saving scales each register's whole power by the share of
cycles in which its clock is stopped, which overstates it, because the
part of a register's power that follows its output toggles stays. It
overstates the delay registers most (0.67 against 1.39 mW): without the
load multiplexer their data inputs follow the source bus, 0.177 toggles a
bit and cycle against 0.055 in hmc8, and the timer puts about 0.40 mW of
their remaining 1.18 mW on those inputs. The leaf buffers that drive
gated registers saved 1.97 mW more in the clock tree, which the column
leaves out. The costs are 51 gates (about 2 uW each while
their clock runs) and the enable fan-out, against the load multiplexers
that synthesis no longer builds.

The output register of the evaluator has no load enable. Its tag and data
are zero in every cycle after one without a response, because they are
loaded with zero whenever resp_valid[27] is low and a response implies
resp_valid[27], so its gate opens only for a response and the cycle after
it (resp_valid[27] or corr_valid) and the register keeps its reset.

The candidates that were set aside are listed in the following table with
the reason.

============================================  ========  ===================================================
Candidate                                     hmc8 mW   Reason
============================================  ========  ===================================================
Spare flip-flops                              0.47      the spare rule of section 8.4 keeps them on clock leaves
FIFO entries (sens_clk)                       0.49      each entry would need its own register and a crossing
                                                        entry of another name; kept for a second attempt
Pipeline tokens without an enable             0.40      resp_tag, lane_valid, e_read, e_write shift every
                                                        cycle; a gate needs a proof that each stage is zero
Gain copies in the array                      0.20      copied every open cycle by the ordering rule of
                                                        section 5.7
Products and results of the units             1.29      active in every cycle of a shot; between shots a
                                                        gate changes results that the schedule does not read,
                                                        which needs a proof against the schedule
SRAM idle pin states                          0.32      kept for a second attempt
Unchanged patch writes                        0         every write of the workload fills an empty row
Unused patch reads                            0         every read belongs to a hit
Clock tree buffers                            (1.2)     judged on the first layout (section 17.3)
Downsizing on paths with margin               < 0.2     leakage is 0.009 mW, and the internal power of the
                                                        logic 1.3 mW
============================================  ========  ===================================================

17.5 Clock Gates in Each Mode
-----------------------------

In func mode every new gate passes exactly the edges on which its
registers loaded in hmc8, and the outputs are those of hmc8 in every cycle.
The enables come from registers of their own clock, or from shot_valid
(through transfer, at the input budget of 3.8 ns) for the input register,
so each enable settles well within the cycle ahead of the gate's edge.
During a reset of the core the gated registers keep the behaviour that
their load enables gave them. Most enables derive from registers that the
reset clears. read_pending in the SRAM wrappers has no reset, as in hmc8,
and is defined from the first clk edge, because the request it follows is
reset. The registers with a reset (corr_tag, corr_data and the ingest's
packet word) keep it on their gated clock. The input register holds an
unknown value from reset until the first transfer, and every use of it is
qualified by in_valid, acc_notice included.

The output register's gate rests on two invariants: an idle stage of the
evaluator carries tag zero and no result, and corr_tag and corr_data are
zero whenever corr_valid is low. ``make output-proof`` proves both by
k-induction from reset on the level's RTL, with every clock and the latch
of each gate modelled, rst_n, test_mode and every input free, and the
multiply-add array cut out (tests/formal). The proof passes on hmc8lp and
hmc8 and stays undecided on a copy whose gate leaves out the cycle after a
response. No proof of hmc8lp's RTL against hmc8's came to an end in the
equivalence checker, so the equality at the ports rests on the gates'
enables, this proof and the twelve bench runs, which compare every output
in every cycle. A clear holds the
units as before, and the registers load only on their enables. In shift
and capture test_mode holds every gate open, so the scan chains see the
free clock as in hmc8, and the chains are stitched by place as for hmc8c.
In capture every gated register therefore loads, so the logic that feeds
only a gate's enable is not observed by a capture, and the SRAM read-data
registers capture the idle macros' outputs. The block has no test coverage
target, and the existing gates behave in the same way.
The sensor FIFOs and the crossings are unchanged.

17.6 Closure
------------

One layout was made (run 020). The plan's first RTL change met the goal,
so no second attempt was needed. Synthesis gave 32,083 cells (hmc8
36,138) and 494,591 um2 (hmc8 532,395), the load multiplexers of the gated
registers gone, and kept all 54 clock gates. The flow, its settings and the
floorplan are hmc8's. The stages are listed in the following table, as
sign-off extracts them from the detailed route on.

==============  ==========  ========  =========  =========  =============
Stage           Wires       WNS (ns)  Hold (ns)  Overflow   Cell area um2
==============  ==========  ========  =========  =========  =============
Placement       placement   -0.70     -0.60 (s)  n/a        610,579
Clock tree      placement   +0.740    +0.100     n/a        629,204
Global route    global      +0.731    +0.099     0          635,262
Final           extracted   +0.800    +0.061     0 DRC      635,273
Sign-off        sign-off    +0.836    +0.062     0 DRC      635,272
==============  ==========  ========  =========  =========  =============

Placement is timed with ideal clocks and before hold repair, at the slow
corner (s). Its worst path ends at u_refresher.patch_wdata, whose data
input now comes straight from the coefficient logic over a long wire, and
the tree stage's repair met it. The first global routes overflowed 2,077
tracks (hmc8 1,845), and none was left.

The power of each change was first estimated with ``make power-estimate``
on the placement and the global route and then measured by the sign-off's
power check. The estimates against hmc8's at the same stage are listed in
the following table, in mW. The flow's timer prices registers at about
60% of the sign-off's (tools/README.rst section 10), so its register
saving is scaled by 1.64 to compare.

===========================  =====  ======  ==========  ========
Figure                       hmc8   hmc8lp  Saving      Measured
===========================  =====  ======  ==========  ========
Estimate, placement          30.42  24.72   5.70
Estimate, global route       36.68  29.19   7.49
Registers, global route      9.57   5.35    4.22 (6.9)  7.10
Clock network, global route  7.07   5.14    1.93        1.85
Sign-off                     37.15  27.70   9.45        9.45
===========================  =====  ======  ==========  ========

The sign-off's power of hmc8lp by group is listed in the following table
against hmc8's, in mW, for the workload, mode, corner and window of
section 17.1.

=============  ======  ======  ======
Group          hmc8    hmc8lp  Change
=============  ======  ======  ======
Clock network  6.828   4.982   -1.846
Registers      15.720  8.623   -7.097
Combinational  4.126   3.623   -0.503
Macros         10.470  10.468  -0.002
Total          37.145  27.696  -9.449
=============  ======  ======  ======

By unit the evaluator without its array fell from 6.60 to 3.46 mW, the
array from 3.62 to 3.01 mW, the refresher from 3.87 to 2.39 mW, the ingest
from 2.88 to 1.46 mW, the fitter and height banks from 2.04 to 1.81 mW and
the clock tree's buffers from 6.82 to 4.85 mW. The macros and spares are
unchanged. Behind a clock gate are 3,560 of the 4,777 registers (74.5%,
hmc8 41%). Among the new gates the lanes are open in 0.6% of the cycles,
the ingest stages in 9.0%, the column transforms in 10.8%, the input and
decode registers in 17.2%, the output register in 25.0%, the patch write
data in 39.3% and the patch read data in 47.6%. The delay registers' gates
are open in 11.9% of the cycles (24.8% of the array clock's). The clock
tree has 1,072 buffers (hmc8 911), because each gated branch has leaves of
its own, but most of them stop with their gate.

The whole sign-off of run 020, run with ``--record``, ended with
SIGNOFF PASS hmc8lp (29 passed). Its figures are listed in the following
table against those of hmc8 (run 018).

==============================  ================  ================
Figure                          hmc8 (run 018)    hmc8lp (run 020)
==============================  ================  ================
Power, workload                 37.15 mW          27.70 mW (74.6%)
Setup, func, slow               +0.812 ns         +0.836 ns
Hold, fast, both modes          +0.057 ns         +0.062 ns
Synthesis cells                 36,138            32,083
Cell area, final                667,795 um2       635,272 um2
Wire length                     1,789,682 um      1,733,351 um
Static drop, worst rail         0.219%            0.170%
clk skew, slow                  0.103 ns          0.139 ns
Macro lead, slow                0.495 ns          0.535 ns
Gated branches, worst offset    +0.034 ns         +0.071 ns
==============================  ================  ================

The setup slack of +0.836 ns is left as it is. Downsizing on paths with
margin was not tried, because the logic's internal power is 1.2 mW and
its leakage 0.004 mW. The project's own checks on the final layout all
pass, as listed in run 020's record.
