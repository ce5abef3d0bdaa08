.. ==========================================================================
.. interface.rst : ports, packets, registers and conflict outcomes
.. ==========================================================================

===========================
HMC Interface Description
===========================

1. Ports
========

The block's ports are listed in the following table. Every stream uses
valid/ready, and a transfer happens at a rising clock edge at which both are
high. Every input is sampled and every output driven by a register at the
port's edge of the block.

==================  ===  =====  ==========  =====  =============================================
Port                Dir  Width  Clock       Edge   Function
==================  ===  =====  ==========  =====  =============================================
clk                 in   1                  south  Core clock, 120 MHz
rst_n               in   1      async       south  Core reset, active low
sens_clk            in   1                  north  Sensor clock, 25 MHz, asynchronous to clk
sens_rst_n          in   1      async       north  Sensor-side reset, active low
sens_cap_valid      in   1      sens_clk    north  Capacitive sample valid
sens_cap_ready      out  1      sens_clk    north  Capacitive sample ready
sens_cap_data       in   32     sens_clk    north  Capacitive sample
sens_opt_valid      in   1      sens_clk    north  Optical sample valid
sens_opt_ready      out  1      sens_clk    north  Optical sample ready
sens_opt_data       in   32     sens_clk    north  Optical sample
shot_valid          in   1      clk         west   Packet valid
shot_ready          out  1      clk         west   Packet ready
shot_tag            in   2      clk         west   Packet type
shot_data           in   48     clk         west   Packet body
corr_valid          out  1      clk         east   Response valid
corr_tag            out  2      clk         east   Response type
corr_data           out  64     clk         east   Response body
scan_en             in   1                  south  Scan shift enable
test_mode           in   1                  south  Test mode
scan_in             in   8      clk, sens   south  Scan chain inputs (chain 7 on sens_clk)
scan_out            out  8      clk, sens   south  Scan chain outputs (chain 7 on sens_clk)
==================  ===  =====  ==========  =====  =============================================

In functional operation scan_en and test_mode are 0. scan_out is 0 in the
RTL, and the scan chains are stitched by the flow.

2. Sensor Samples
=================

A sample has the fields listed in the following table.

=======  ===============================================================
Bits     Field
=======  ===============================================================
31:27    Node row
26:22    Node column
21:16    Reserved, must be 0
15:0     Raw height, signed
=======  ===============================================================

A sample with any reserved bit set is dropped and sets RSVD_SAMPLE. Every
other sample is calibrated with its sensor's gain and offset and accumulated
into its node, unless the node's count is 255.

3. Packets
==========

3.1 Requests
------------

The request types are listed in the following table.

=========  =========  ==========================================================
shot_tag   Type       shot_data
=========  =========  ==========================================================
0          Shot       y in bits 47:24, x in bits 23:0
1          Write      address in bits 47:32, data in bits 31:0
2          Read       address in bits 47:32, bits 31:0 ignored
3          Reserved   ignored
=========  =========  ==========================================================

For a shot, the patch column is x[23:19] and the patch row y[23:19]. The
fractions are u = x[18:3] and v = y[18:3]. Bits 2:0 of x and y are ignored.

3.2 Responses
-------------

Every packet except a write gets exactly one response, in the cycle that
ends at the 28th rising edge of clk after the packet's transfer. Responses
leave in the order of the requests. A write leaves corr_valid low in its
slot. The response types are listed in the following table.

=========  ==================  ====================================================
corr_tag   Answer to           corr_data
=========  ==================  ====================================================
0          Shot, window hit    Correction (section 3.3)
1          Shot, window miss   0
2          Read                Register or memory word (section 4)
3          Reserved tag        0
=========  ==================  ====================================================

corr_tag and corr_data are 0 in every cycle in which corr_valid is low.

3.3 Correction Word
-------------------

A correction word holds four signed 16-bit fields, each saturated, as listed
in the following table. Their arithmetic is given in the specification,
section 4.5.

=======  ==================================
Bits     Field
=======  ==================================
15:0     Focus
31:16    Magnification in x
47:32    Magnification in y
63:48    Rotation
=======  ==================================

3.4 Acceptance
--------------

shot_ready is a registered output. It is low:

* in the II - 1 cycles after each transfer (II = 4 with eight units);
* while rst_n is low, and until the clear that follows it ends;
* from the cycle after a CLEAR write is decoded until that clear ends;
* while REFRESH_CTRL.FILL is set and the next row in the sweep direction
  lies in the grid and is not filled. The next row is last_row + 1 (ascending) or last_row - 1
  (descending), and before the first hit after reset, clear or SWEEP_START
  it is the first row of the sweep.

A shot is a window hit when its patch row is resident and its slot's filled
flag is set when the shot is decoded (cycle 2). A hit sets last_row to the
shot's row. A miss is answered with corr_tag 1, sets WINDOW_MISS, and leaves
last_row unchanged.

4. Address Map
==============

Write and read packets address the spaces listed in the following table.

===============  ============================  =====================================
Address          Space                         Read data (corr_data)
===============  ============================  =====================================
0x0000..0x00FF   Registers (section 5)         Register value, zero-extended
0x1000..0x13FF   Accumulator word of node      Word in bits 31:0 (count 31:24,
                 {row, column} = addr[9:0]     sum 23:0)
0x2000..0x23FF   Height of node                Height in bits 15:0, sign-extended
                 {row, column} = addr[9:0]     to 64 bits
other            None                          0, and a write is ignored
===============  ============================  =====================================

Within a space, address bits 11:10 are ignored. The node index addr[9:0] is
{row[4:0], column[4:0]}. A write to a height takes data bits 15:0, and a
write to an accumulator word takes all 32 bits.

5. Registers
============

5.1 Register Map
----------------

The registers are listed in the following table. Group C registers take a
write at the end of cycle 2 of the write packet, group E at the end of cycle
17. A read samples the register in the same cycle, so reads and writes of
one register keep their order. Addresses not listed read 0 and ignore
writes.

========  ============  =====  ========  ========================================================
Address   Name          Group  Reset     Fields
========  ============  =====  ========  ========================================================
0x00      STATUS        C      see 5.2   Status word, 64 bits. A write of 1 clears a sticky bit
0x01      CAL_CAP       C      00004000  [15:0] gain (unsigned, 0x4000 = 1.0), [31:16] offset
0x02      CAL_OPT       C      00004000  As CAL_CAP, for the optical sensor
0x03      FIT_SHIFT     C      00000808  [3:0] k_data (8..11), [11:8] k_bend (6..11), clamped
0x04      FIT_CTRL      C      00000000  [1:0] mode: 0 stop, 1 run, 2 run [15:8] sweeps, 3 stop
0x05      REFRESH_CTRL  C      00000001  [0] FILL enable, [1] REWRITE enable
0x06      SWEEP_START   C      00000000  [4:0] first row, [8] descending. A write restarts
0x07      CLEAR         C      00000000  A write starts a clear. Reads 0
0x10      K_FOCUS       E      00001000  [15:0] signed gain, 0x1000 = 1.0
0x11      K_MAGX        E      00001000  As K_FOCUS
0x12      K_MAGY        E      00001000  As K_FOCUS
0x13      K_ROT         E      00001000  As K_FOCUS
0x14      OFFSET_FOCUS  E      00000000  [15:0] signed offset of the focus field
========  ============  =====  ========  ========================================================

FIT_SHIFT reads back the clamped values. FIT_CTRL reads back bits 15:0 as
written, and SWEEP_START bits 8 and 4:0. The other reserved bits of every
register read 0. The register space is addr[15:12] = 0 with addr[9:8] = 0,
so addresses 0x0100 to 0x03FF are unmapped.

A write to FIT_CTRL with mode 1 or 2 starts a new sweep at node 0. Mode 2
runs the given number of sweeps (0 runs none) and then stops. A write with
mode 0 or 3 stops the fitter at the next node boundary. A write to
SWEEP_START empties every slot and sets the window as the specification's
section 5.4 says.

5.2 Status Word
---------------

The status word has the fields listed in the following table.

=======  ===============  =======  ===========================================================
Bits     Field            Reset    Meaning
=======  ===============  =======  ===========================================================
0        WINDOW_MISS      0        Sticky: a shot missed the window
1        RSVD_TAG         0        Sticky: a packet with tag 3 was accepted
2        RSVD_SAMPLE      0        Sticky: a sample with reserved bits set was dropped
3        COUNT_SAT        0        Sticky, revision B: a sample met a saturated count.
                                   Reads 0 in revision A
4        CLEARING         1        A clear is in progress or pending
5        FIT_RUNNING      0        The fitter is sweeping
6        REFRESHING       0        The refresher is writing a patch
15:7     Reserved         0
20:16    LAST_ROW         0        Row of the last hit (0 after reset; undefined
                                   while LAST_VALID is 0 after SWEEP_START)
21       LAST_VALID       0        A hit happened since reset, clear or SWEEP_START
22       DESCENDING       0        Sweep direction
23       Reserved         0
28:24    BASE             0        Window base row
31:29    Reserved         0
47:32    SWEEP_COUNT      0        Fitter sweeps completed since reset or clear
55:48    REFRESH_PASSES   0        Patch rows written completely, modulo 256
59:56    NUM_MAC          6        Multiply-add units (8 in hmc8)
63:60    VERSION          1        Design version
=======  ===============  =======  ===========================================================

A write to STATUS with data bit n set clears sticky bit n (n = 0 to 3). A
sticky bit that is set and cleared in the same cycle stays set. A status
read samples the word in cycle 2, so a sticky bit set by a packet is seen
by a status read accepted after that packet has passed cycle 2.

6. Conflicts
============

This section states the outcome wherever two requests can meet on one
address or resource. Where the order is free, either outcome is correct and
a testbench must accept both.

6.1 Memory Ports
----------------

The outcomes on the memory ports are listed in the following table.

==============================  ============================================================
Meeting                         Outcome
==============================  ============================================================
Packet and any user, same       The packet takes the port in cycle 3. The other user waits.
single-port macro
Packet write and an ingest      Each sample of the node counts before the write and is
update of the same node         overwritten, or after it and is added to the written word.
                                Those after it are the latest of the stream, and include
                                every sample that enters a FIFO after the packet is accepted
Packet write and a fitter       Order free: the height ends with the packet's value or the
update of the same node         fitter's. Test heights with the fitter stopped
Packet read and an ingest       The read returns the word before or after the update
update of the same node
Ingest samples on one node      Each sample is applied exactly once, in the order taken
back to back                    from the FIFOs (bypass)
Fitter read of a node sum and   Order free: the fitter reads the sum with or without the
an ingest update of it          update
Refresher read and fitter       Order free: the refresher reads the height before or after
write of the same node          the fitter's write
Refresher patch write and a     Revision A: a start three cycles after the shot's acceptance
shot fetch of the same patch    gives undefined data, earlier starts the new patch, later
                                ones the old patch. Revision B and hmc8: no start while the
                                shot is in cycles 1 to 6, so the shot gets the old patch
                                whole. A shot that enters cycle 1 after a start gets the
                                new patch whole
Clear and every other user      None meet: the clear waits for them to finish and then has
                                sole use of the six single-port macros
==============================  ============================================================

6.2 Packets Against the Units
-----------------------------

The outcomes between packets and the units' own activity are listed in the
following table.

==============================  ============================================================
Meeting                         Outcome
==============================  ============================================================
CLEAR write during a clear      Ignored
CLEAR write and samples         Samples in the FIFOs wait and are accumulated into the
                                cleared grid after the clear. The sensor readies are low
                                from at most the fifth sens_clk edge after the clk edge
                                that ends the decode cycle (a transfer at that edge may
                                still be taken; the flag crosses a synchronizer) until
                                the clear ends
CLEAR write and the fitter      The node in flight finishes, then the fitter waits. After
                                the clear it restarts at node 0 if FIT_CTRL says run
CLEAR write and the refresher   The patch in flight finishes. It never sets a filled flag.
                                The window is emptied and refilled from the cleared heights
FIT_CTRL stop during a node     The node finishes, its height is written, then the fitter
                                stops
FIT_CTRL start while running    A new sweep starts at node 0 after the node in flight
FIT_SHIFT write during a sweep  Takes effect at the next node boundary
CAL_* write against samples     A sample uses the value in force when it is calibrated.
                                The order against samples in flight is free
SWEEP_START during a fill or    The patch in flight finishes and sets no filled flag. Every
rewrite                         slot is empty afterwards
Window advance during a fill    The patch in flight finishes. A patch of a slot's old row
of the slot that is reassigned  never sets the flag of its new row
REFRESH_CTRL write              Takes effect at the next patch start
Gain write and shots            Shots accepted before the write use the old gain, shots
                                accepted after it the new gain
Read of a register and a        A read returns the last value written by a packet accepted
write of it                     before the read
Status read and a sticky event  The read shows events that happened before cycle 2 of the
                                read. An event in the cycle of a clearing write stays set
==============================  ============================================================

6.3 Sensor Streams Against the Resets
-------------------------------------

The outcomes of the resets on the sensor streams are listed in the following
table.

==============================  ============================================================
Meeting                         Outcome
==============================  ============================================================
sens_rst_n during a transfer    The ready outputs fall asynchronously. A sample transferred
                                before the fall is kept, or dropped by the flush (order
                                free). No later sample is accepted before the fourth
                                sens_clk edge after the release
sens_rst_n and samples in the   Taken if popped within three clk cycles after sens_rst_n
FIFO                            falls, dropped otherwise. Every sample taken is whole and
                                taken once. With no packet on the accumulators a sample
                                is popped within 160 ns of its transfer, so a sample
                                transferred earlier than that before the fall, or before
                                a CLEAR is decoded, is always taken (and, for a clear,
                                erased with the grid). Later ones go either way, in order:
                                those dropped by a flush are the latest, those erased by a
                                clear the earliest
rst_n during a transfer         The sample is lost. Everything restarts from reset
Both resets together            As rst_n
==============================  ============================================================

7. Timing at the Ports
======================

The port budgets are listed in the following table. They count from the mean
clock arrival at the block's registers.

=============  ========  ===============  ===============
Ports          Clock     Input delay      Output delay
=============  ========  ===============  ===============
shot_*         clk       3.8 ns           3.8 ns
corr_*         clk                        4.2 ns
sens_*         sens_clk  16 ns            16 ns
scan_*         clk       40% of period    40% of period
=============  ========  ===============  ===============

Every port is driven by an sg13g2_buf_4 and loaded with 20 fF.
