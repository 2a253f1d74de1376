.. ==============================================================================
.. spec.rst    Waggan-RAKE slice specification
.. ==============================================================================

==========================================
Waggan-RAKE uplink rake receiver slice
==========================================

1 Design
========

Waggan-RAKE is one slice of a macro base-station uplink baseband SoC, one slice
per sector-carrier. It serves 128 users with up to 16 fingers each (8 paths on
each of 2 receive antennas). Received chips of both antennas are written into
four stream banks, and every 256-chip batch the finger lanes descramble,
despread, weight and combine all active fingers. Combined soft symbols leave on
a 64-bit AXI4-Stream. A 512-bit read bus of the uplink decoder passes through
the block in exactly two register stages. Configuration and status are reached
over a 32-bit AHB-Lite subordinate on the fabric clock.

The sample buffer follows the flexible rake organization described in Low
Power Flexible Rake Receiver Architectures, section I: every received sample
is stored in memory, and each finger addresses the buffer by its own delay,
so any number of fingers up to the lanes' capacity can share one buffer.

The block is implemented flat as one level, `waggan_rake`, in ASAP7. Its GDS,
LEF abstract, Liberty, netlist, SPEF and SDC are the hand-off views. The
metal-only B0 revision is a second sign-off configuration of the same level,
`waggan_rake_b0` (section 13).

The units are listed in the following table. LANES (2 to 4) is the one sizing
parameter of the top module and is 3.

=================  ====================  ==============================================================
Unit               Module                Function
=================  ====================  ==============================================================
Ingress            `rake_ingress`        AXI4-Stream sink, write staging, slot tag buffer, bank run
                                         lengths, word counter, batch tick
Stream banks       `rake_sram_256x128`   four banks, one antenna and phase pair each, 1,024-chip window
Bank arbiter       `rake_bank_arbiter`   read address generators, stale-read flags, grant (`rake_bank_grant`)
Read network       `rake_bank_read`      per-lane 4:1 bank mux and read register
Finger lane        `rake_lane`           align, descramble, despread, weight, track, combine
Combining memory   `rake_rf_64x64`       two-port, one in each lane
Scheduler          `rake_scheduler`      batch start, user dispatch, table ports, table clear
Finger table       `rake_sram_256x128`   four macros, 2,048 records of 64 bits
User table         `rake_sram_128x64`    128 records of 64 bits
Symbol output      `rake_sym_out`        lane drain, AXI4-Stream source
Through-bus        `rake_thru_pipe`      two register stages of 545 bits, no reset
Host interface     `rake_ahb`,           AHB-Lite subordinate, clock-domain crossing, registers
                   `rake_cdc`,
                   `rake_regs`
=================  ====================  ==============================================================

2 Clocks, resets and modes
==========================

Two clocks enter the block and every register is on one of them.

============  ==========  ===============================  ===================================================
Clock         Period      Relation                         Domain
============  ==========  ===============================  ===================================================
`core_clk`    868 ps      1.152 GHz, 300 cycles a chip     everything except the AHB front end
`fabric_clk`  2.5 ns      asynchronous to `core_clk`       AHB-Lite protocol, front half of the crossing, `irq`
============  ==========  ===============================  ===================================================

Each domain has an active-low reset port (`core_rst_n`, `fabric_rst_n`). The
port is asynchronous and is taken through a two-flop synchronizer, so a domain
enters reset on the second rising edge of its clock after the port falls and
leaves it on the second rising edge after the port rises. Every register has a
synchronous reset, because ASAP7 scan flops have no asynchronous one. The clock
must run during reset, and a reset must be held for at least 16 cycles of its
clock.

The outcome of a reset of one domain alone is listed in the interface
description (Reset behaviour). In short, a core reset clears the tables, marks
every bank stale and makes the AHB side answer ERROR until it ends. A fabric
reset leaves the core domain running, and an access that the core side has
already started completes there.

Two sign-off modes exist. In `func`, `scan_en` is held low. In `shift`,
both clocks run at 10 ns in step, and `scan_en` is a `core_clk` input with
the same 4 ns budget as every other port, timed to the SE pins of both
clocks' flops and clock gates. Every clock gate is an
`ICGx1_ASAP7_75t_R` whose SE pin is driven by `scan_en`, so every gated register
shifts.

3 Ingress and stream banks
==========================

3.1 Sample format
-----------------

Ingress accepts one chip per AXI4-Stream beat. A chip carries four samples
(4x oversampling) of each antenna, each sample an 8-bit two's complement I and
Q. Sample s (0 to 3) of antenna a (0 or 1) lies in `smp_tdata` as follows.

=========  ====================================
Field      Bits of `smp_tdata`
=========  ====================================
I          [64a + 16s + 7 : 64a + 16s]
Q          [64a + 16s + 15 : 64a + 16s + 8]
=========  ====================================

Accepted chips are counted from 0 after each core reset. The absolute sample
index of sample s of chip c is S = 4c + s.

3.2 Bank words
--------------

Bank b = 2a + q holds antenna a and phase pair q, where pair 0 holds samples 0
and 2 of every chip and pair 1 holds samples 1 and 3. A bank word holds four
chips. Sample S of antenna a is therefore found as follows.

=================  ==================================
Item               Value
=================  ==================================
Bank               2a + (S mod 2)
Word index W       floor(S / 16)
Chip in word       floor(S / 4) mod 4
Slot in chip       floor(S / 2) mod 2
Bits of the word   [32 * chip + 16 * slot + 15 : 32 * chip + 16 * slot], Q in the upper byte
Bank address       W mod 256
=================  ==================================

Word indices are counted modulo 4,096 (12 bits). The 256 words of a bank hold
a window of 1,024 chips.

3.3 Writes, tags and bank validity
----------------------------------

Word slot N (chips 4N to 4N + 3) completes with the beat of chip 4N + 3. Its
bank write takes place within three `core_clk` cycles of that beat, in one
cycle for all four banks. A bank write always wins the bank over lane reads.

The slot tag buffer holds one bit per bank. A bank whose tag is clear is not
written. A tag is set by a host write that stores an active finger record on
that bank, by a lane that starts a user, for the bank of every active finger
record it reads, whether that bank is valid or not, and by a tracking step that
is held back because its new bank is not valid (section 5.7). A tag is cleared
only by software, and a set in the same cycle wins. A finger whose tag was
cleared by mistake is therefore skipped for at most the batches its bank needs
to become valid again, and is never left without writes.

Each bank keeps a run length, the number of consecutive word slots in which it
was written, saturating at 511. A slot with the tag clear sets it to 0. A core
reset sets every run length to 0, so every bank is stale. Slots are counted,
and ticks occur, whether or not any bank is written.

3.4 Batches and the tick
------------------------

Batch k covers user chips 256k to 256k + 255, counted in each user's own chip
count. A user's timing offset is folded into its finger delays, so a user's
frame of 38,400 chips (150 batches) always starts at a batch boundary.

The tick of batch k is the write cycle of word slot 64k + 191, the word that
holds chip 256k + 767, which is the last sample that any finger of batch k can
need. Ticks occur at word slots 191, 255, 319 and so on after reset, for
batches 0, 1, 2 and so on. The word base of batch k is 64k modulo 4,096, which
is the tick's slot index minus 191.

At its tick, batch k takes a validity snapshot of the banks. Bank b is valid
for batch k when its run length at the tick is at least 193, that is, the bank
was written without a gap since word 64k - 1. A later gap on that bank clears
its validity for the rest of the batch. Batch 0 after a reset therefore finds
every bank stale.

3.5 Starting batches
--------------------

A batch starts at its tick when the run bit is set, `init_done` is set and no
batch is running. A tick that arrives with the run bit set while a batch runs
is queued with its word base and snapshot, and the queued batch starts when
the running one ends. A tick that arrives while one is already queued is
dropped and sets the status bit TICK_LOST. A tick that arrives while the run
bit is clear is ignored, also while a batch runs.

A batch ends when every active user has been processed, the scheduler has
passed all 128 user records (about four cycles each, only while a lane is
free) and every packet of the batch has left on `sym_*`. Its end sets the
status bit BATCH_DONE.

4 Finger streams
================

4.1 Samples of a finger
-----------------------

A finger record holds an antenna a and a delay d in samples (11 bits, 0 to
2,047). Its on-time sample of user chip j (0 to 255) in batch k is absolute
sample 1,024k + 4j + d of antenna a. The early sample is two samples before,
the late sample two samples after. All three lie in bank 2a + (d mod 2).

The finger reads 65 consecutive words from that bank, starting with word
64k + floor((d - 2) / 16), the word that holds the early sample of user chip
0. Because 1,025 samples span exactly 65 words for any phase, the count never
changes. Word 64k - 1, the oldest one any finger of batch k reads, is
overwritten by the 64th slot after the tick, so a batch must finish reading
within 76,800 cycles of its tick at the real chip rate.

4.2 Stale reads
---------------

A read of word W is stale when the newest word slot N whose write cycle has
passed lies at least 256 slots beyond W, for a lag of any length. A user-batch
in which any read of any of its fingers was stale is marked by bit 15 of
`sym_tuser`.

The arbiter forms the lag as (N - W) mod 4,096 for every read, which is exact
while the lag is below 4,096. Because no finger of batch k reads above word
64k + 191, every read of the batch is stale once N reaches 64k + 512. The
scheduler therefore keeps a sticky expired flag for the running and for the
queued batch, set when N reaches 512 slots past the batch's word base and
cleared when its tick is taken. While the running batch's flag is set, every
read is stale whatever the modulo difference gives.

4.3 Skipped fingers
-------------------

A finger runs in batch k only if the record read at its start (section 7.2) is
active and its bank is valid for batch k from that read until its stream
starts. Otherwise it is skipped: it
contributes no symbols and its record is not written back, so a record that
the host rewrote after the lane's scan of the user is left as written. The
lane picks only among the fingers that its scan found active (section 7.3).

5 Finger processing
===================

5.1 Long scrambling code
------------------------

Each user has the uplink long scrambling code of 3GPP TS 25.213, Spreading and
modulation (FDD), section 4.3.2.2. The code is generated from two 25-bit
states. At chip i of the frame, bit m of state X is x(i + m) and bit m of state
Y is y(i + m), for m = 0 to 24. At the start of a frame, X[23:0] is the
scrambling code number n, X[24] is 1 and Y is all ones. One chip advances the
states as follows.

==========  ======================================================
Bit         Next value
==========  ======================================================
X[m]        X[m + 1], for m = 0 to 23
X[24]       X[0] xor X[3]
Y[m]        Y[m + 1], for m = 0 to 23
Y[24]       Y[0] xor Y[1] xor Y[2] xor Y[3]
==========  ======================================================

The two real sequences are taken from the state at chip i.

==========  ==============================================================================
Sequence    Value
==========  ==============================================================================
c1(i)       +1 when X[0] xor Y[0] is 0, else -1
c2(i)       +1 when X[4] xor X[7] xor X[18] xor Y[4] xor Y[6] xor Y[17] is 0, else -1
==========  ==============================================================================

The tap form of c2 is the 3GPP sequence c1 shifted by 16,777,232 chips. The
complex code of chip i is C(i) = c1(i) (1 + j (-1)^i c2(2 floor(i / 2))). The
chip index i of user chip j in a batch is 256 p + j, where p is the user's
batch position in the frame, so (-1)^i equals (-1)^j.

5.2 Descrambling
----------------

Each received sample r = (rI, rQ) of user chip j (on-time, early and late
alike) is multiplied by the conjugate of C(j). With a = c1(j) and
b = c1(j) (-1)^j c2(2 floor(j / 2)), the descrambled sample is

    DI = a rI + b rQ,    DQ = a rQ - b rI,

each a 10-bit signed value from -256 to 256.

5.3 Despreading
---------------

The DPCCH uses OVSF code C(256, 0), all ones, on every sample kind. For each of
the early, on-time and late samples the lane forms one complex sum over the
256 chips of the batch, AE, AP and AL. Each component is kept as a 17-bit two's
complement value. It can overflow only when all 256 terms are +256, and then
wraps to -65,536.

The DPDCH uses OVSF code C(SF, SF/4) (TS 25.213 section 4.3.1.2), whose chip j
is +1 when j mod 4 is 0 or 1 and -1 otherwise, for every SF from 4 to 256. DPDCH
symbol m (0 to 256/SF - 1) of the on-time samples is

    S(m) = sum over j from m SF to (m + 1) SF - 1 of Cd(j) D(j),

kept, like the DPCCH sums, as 17 bits a component.

5.4 Weighting
-------------

With the finger's channel weight W = (WI, WQ), 16-bit signed values, the soft
symbol of the finger is

    y(m) = floor( (SI(m) WI + SQ(m) WQ) / 2^(16 + f) ),

where f = log2(SF) - 2 (0 for SF 4 to 6 for SF 256). The sum of products is
kept as a 33-bit two's complement value. Because each component of S is at
most 256 SF in magnitude and each of W at most 32,768, y lies between -1,024
and 1,024, so it needs no limit. The weight used in batch k is the one written
back in batch k - 1.

5.5 Combining
-------------

The combined symbol of a user is the plain 16-bit sum of y(m) over the fingers
that ran. Because each term is at most 1,024 in magnitude and a user has at
most 16 fingers, the sum never overflows, and the result does not depend on the order
in which fingers run. When no finger of an active user runs, the user's packet
still leaves, with all symbols zero.

5.6 Channel weight update
-------------------------

The weight is updated only in pilot batches. With p the user's batch position
and P the pilot count (user record field, 3 to 10), batch position p carries a
pilot when (p mod 10) is less than P. The pilot's sign s is +1 when bit
(p mod 10) of the PILOT register is 0, else -1. The same pattern is used in
every slot, which simplifies the per-slot frame synchronisation words of
3GPP TS 25.211, Physical channels and mapping of transport channels onto
physical channels (FDD), section 5.2.1.

The estimate removes the DPCCH's quadrature branch and the pilot sign:

    EI = sat16( floor( s APQ / 2 ) ),    EQ = sat16( floor( -s API / 2 ) ),

and the new weight is W + floor((E - W) / 4) for each component. In other
batches the weight is unchanged.

5.7 Timing error and tracking
-----------------------------

Every batch in which the finger runs, the lane forms the early-late power
difference

    e = floor(AE / 4),  l = floor(AL / 4)   (each component)
    err = floor( (eI^2 + eQ^2 - lI^2 - lQ^2) / 4096 ),

and the new tracking accumulator acc' = sat19(acc + err), limited to -262,144
to 262,143. With T the TRACKING threshold register (0 turns tracking off):

- if T is not 0 and acc' >= T, the wanted delay is d - 1 (the early side is
  stronger);
- if T is not 0 and acc' <= -T, the wanted delay is d + 1;
- otherwise the delay is kept and acc' is written back.

A wanted delay outside 0 to 2,047 is not applied, and the accumulator is set to
0. A wanted delay whose bank 2a + (d' mod 2) is valid for the current batch is
applied, and the accumulator is set to 0. Otherwise the step is held back:
that bank's tag is set, the delay is kept and acc' is written back, so the step
is tried again in the next batch and is applied once the new bank is valid.

5.8 Write-back
--------------

Each finger that ran writes back its record (delay, weight and accumulator
changed, active and antenna unchanged). At the end of each user the lane
writes back POS, X and Y of the user record, with SF and PILOT kept as stored,
and the batch position advanced: p + 1 for p
below 149, and 0 for p of 149 or more. The code states are advanced by 256
chips, except at p of 149 or more, where Y is set to all ones and X to the
state 38,144 chips earlier, which is the frame-start state. A fixed 25 x 25
matrix over GF(2) gives each advanced state.

Every batch carries a skip count s, the number of ticks dropped (section 3.5)
since the tick before its own was taken, modulo 150. When s is not 0, the lane
applies the advance above s times, one a cycle, to POS, X and Y of each user
at user start, before it reads the finger records. Each user of the batch is
therefore processed, and written back, with the position and code state of
the batch's own chips. The count is cleared while the run bit is clear, and
ticks ignored then advance no user (interface description, section 4.4).

6 Records
=========

6.1 User record
---------------

========  ======  ==============================================================
Bits      Field   Meaning
========  ======  ==============================================================
[2:0]     SF      0 inactive; 1 to 7 give SF = 2^(SF + 1), that is 4 to 256
[10:3]    POS     batch position in the frame, 0 to 149
[13:11]   PILOT   pilot count minus 3 (3 to 10 pilots a slot)
[38:14]   X       x state at the batch start
[63:39]   Y       y state at the batch start
========  ======  ==============================================================

User u is held at user-table word u.

6.2 Finger record
-----------------

========  ======  ==============================================================
Bits      Field   Meaning
========  ======  ==============================================================
[0]       ACT     finger active
[1]       ANT     antenna
[12:2]    DELAY   delay in samples, 0 to 2,047
[28:13]   WI      channel weight, in-phase, signed
[44:29]   WQ      channel weight, quadrature, signed
[63:45]   ACC     tracking accumulator, signed
========  ======  ==============================================================

Record 16u + k (user u, finger k) is held in finger-table macro k mod 4, at word
2u + floor(k / 8), in half floor(k / 4) mod 2 (half 0 in bits [63:0]), so a
user's records are spread over all four macros.

6.3 Table clear
---------------

After every core reset, hardware writes zero to every word of both tables (256
cycles, the four finger macros in parallel) and then sets `init_done`. A zero
user record is inactive and a zero finger record is inactive. The combining
memories are not cleared, because each of their words is written before it is
read in every batch.

7 Scheduling and arbitration
============================

7.1 Dispatch
------------

A running batch hands the active users to the lanes in index order. Each user
goes to a free lane, the lowest-numbered one when several are free. A lane is
free when it has no user and its combining ring has a free slot. A user whose
SF field is 0 is passed over, and so is a user held back for batch START
(interface, section 4.4) until that batch begins.

7.2 Lane sequence
-----------------

For each user the lane reads the 16 finger records to learn which are active
and which bank each uses, then runs the active fingers one at a time. A finger
starts with a second read of its record, which the lane makes while the
previous finger streams. The finger streams 65 words and adds its symbols into
the combining memory, and in its tail the record is updated and written back.
The next stream is sent to the arbiter as the last word of the current one
arrives, so the tail and write-back of one finger overlap the start of the
next. After the last finger the lane writes back the user record and hands the
completed packet to the symbol output.

7.3 Finger pick
---------------

Among its remaining active fingers whose bank is valid for the batch, the lane
picks the lowest-indexed one whose bank no other lane is streaming, and
otherwise the lowest-indexed one. Active fingers whose bank is not valid are
skipped. The pick is made when the 57th word of the streaming finger arrives,
or at once when no finger streams, so that it sees the banks the other lanes
will be using when the picked finger starts.

7.4 Bank grant
--------------

Each bank is granted once a cycle. A bank write always wins, then lanes in
fixed priority, lane 0 first. A lane's read address generator sits in the
arbiter, next to the banks: the lane sends a start (bank and first word), and
the generator requests the 65 words in order, advancing on each grant. Read
data returns to the lane two cycles after its grant through the lane's bank mux
and read register. A lane that loses a grant retries the same word in the next
cycle.

7.5 Table ports
---------------

Each table macro serves one access a cycle. Requests that meet on one macro in
one cycle are served in this order: the table clear, a lane's record write,
lane record reads (lane 0 first), then the host. A record write is a
read-modify-write of the 128-bit word and holds the macro for its two cycles,
so no other access to that macro falls between its read and its write.

A lane holds a user record from its dispatch to its write-back, and a finger
record from the read at the finger's start to its write-back. A lane holds at
most two finger records, the next finger's and one not yet written back. A host write to a
finger record that a lane holds wins: the host's value is stored and the lane's
later write-back of that record is dropped. A host write to the other half of a
shared finger word is kept, because the lane's write-back reads the word again.

User records are written by read-modify-write (interface, section 4.4). A host
write to a live user changes SF and PILOT only, and the lane's write-back then
stores POS, X and Y with the host's SF and PILOT kept. A host write that stores
a whole record during the hold, which needs SF 0 stored first, drops the lane's
write-back.

7.6 Throughput
--------------

A finger holds its bank for 65 read cycles. With its bank free a lane starts a
finger every 68 cycles, and each user adds about 60 cycles for its dispatch,
record scan and last write-backs. At LANES = 3 a full batch of 2,048 fingers
spread over the four banks takes about 54,000 cycles against the batch period
of 76,800. With every delay even only banks 0 and 2 carry fingers, 66,560 reads
each, and a full batch takes at most about 75,000 cycles. That figure holds
when no user has more than 8 active fingers on one antenna (section 1). With
more, a full batch with every delay even can exceed the batch period. With
every finger on one bank a batch needs 133,120 bank cycles and cannot keep up:
it runs late, the next tick is queued, a further tick is dropped, and the reads
of overwritten words are flagged. Every user still follows the frame across a
dropped tick, as section 5.8 describes. No lane or port deadlocks in that case.

8 Symbol output
===============

Each active user produces one packet per batch on `sym_*`, with `sym_tlast` on
its last word. A packet has 256/SF symbols, four 16-bit symbols a word, symbol
m in bits [16 (m mod 4) + 15 : 16 (m mod 4)] of word floor(m / 4). At SF 128
and 256 the packet is one word and its unused symbol places are zero. The
packet sizes are 16, 8, 4, 2, 1, 1 and 1 words for SF 4 to 256.

`sym_tuser` is the same on every word of a packet.

==========  ==============================================================
Bits        Meaning
==========  ==============================================================
[7:0]       batch position p of the user in this batch (before the advance)
[14:8]      user index
[15]        stale: some read of this user-batch was of an overwritten word
==========  ==============================================================

Each lane's packets leave in the order in which the lane finished its users.
The symbol output serves lanes with a finished packet in round-robin order, so
the order of packets from different lanes is free, and the decoder identifies a
packet by its `sym_tuser`. A packet, once started, is sent to its end.
`sym_tvalid`, `sym_tdata`, `sym_tlast` and `sym_tuser` hold while `sym_tready`
is low. Back-pressure stalls a lane only when its three-slot combining ring is
full.

9 Through-bus
=============

`thru_out_valid` equals `thru_in_valid` of exactly two `core_clk` cycles
earlier. Each valid beat's `thru_in_data` and `thru_in_side` leave with it on
`thru_out_data` and `thru_out_side`. While valid is low the data and sideband
outputs hold the last valid beat's values. The stages have no reset, so no beat
is lost to a core reset, and a beat crosses in two cycles whatever
`core_rst_n` does. Stage A sits beside the west edge and stage B beside the
east edge, both on `core_clk` and in scan. The data and sideband registers load
only on a valid beat, through a clock gate on each 64-bit slice (the 32-bit
sideband has its own gate). The valid registers are not gated.

10 Memories
===========

Twelve macros are used, all kit abstracts with typical-only timing, each behind
a wrapper. Their figures in timing and power are therefore estimates.

=================  =====  ======================  ===============  ===========================
Use                Count  Macro                   Size (um)        Ports
=================  =====  ======================  ===============  ===========================
Stream bank        4      `fakeram_256x128`       16.72 x 84.0     1RW, 218 ps access
Finger table       4      `fakeram_256x128`       16.72 x 84.0     1RW
User table         1      `fakeram7_128x64`       16.72 x 21.6     1RW
Combining memory   LANES  `fakeregfile_64x64`     8.36 x 28.0      1R 1W, write mask unused
=================  =====  ======================  ===============  ===========================

A read returns data in the cycle after the access. Read data is used only in
that cycle. A read and a write of one combining-memory word in the same cycle
do not occur.

11 Floorplan
============

See the floorplan section of the implementation notes.

12 Test and spare cells
=======================

The flow replaces every flop by `SDFHx1_ASAP7_75t_R` and stitches 16 chains by
location. Chain 15 holds the `fabric_clk` domain, chains 0 to 14 the `core_clk`
domain, and no chain ends on a synchronizer's first stage. Spare groups of
gates and a scan flop are placed after global placement on a grid, with at
least 2% of the cell area and every standard cell within 25 um of a group.
Eight groups of a second kind stand within about 8 um of the bank grant
module: two of each gate kind that the B0 grant maps onto, at the super-low
threshold, and no flop, so that the B0 grant can meet the single cycle from
the lane request registers to the bank enables that A0's own grant holds.

The block places about 61,000 standard cells, not the 48,000 first planned.
The final database of run 018 holds the cells listed in the following table.

=====================  =======
Origin                 Cells
=====================  =======
Synthesized, scanned   46,946
Port buffers           1,428
Timing repair          4,205
Clock tree             1,620
Hold buffers           5,592
Spare cells            1,400
Placed, without taps   61,191
=====================  =======

13 B0 changes
=============

13.1 Revisions
--------------

Two revisions of the block are delivered. A0 ships without the changes of
this section. B0 is a metal-only respin of A0 that makes them with spare
cells, and keeps its ports, timing budgets and register addresses. Sections 1
to 12 hold for both revisions, except where this section replaces them for B0.

B0 makes two changes. The bank grant serves the lanes in round-robin order
instead of fixed priority, and STATUS bit 2 becomes the sticky WINDOW_OVERRUN
flag. A0 keeps the grant of all four banks in one small module
(`rake_bank_grant`) in the centre gap, with its lane requests as single nets,
so that the first change stays inside it.

13.2 Bank grant
---------------

A bank write still wins its bank in every cycle. The lanes then follow a
round-robin order instead of the fixed priority of section 7.4. A 2-bit
register, `first_lane`, names the lane considered first, as a thermometer
code: bit k is set when the first lane is above lane k. It is clocked by
`core_clk` and cleared by a core reset. In each cycle the lanes are considered
in the order of the first lane, the first lane + 1 and so on, modulo LANES. A
lane is granted a bank that it requests when that bank is neither written in
that cycle nor requested by a lane earlier in the order, which is the A0 rule
applied to the new order.

The order for each first lane at LANES = 3 is given in the following table.
The fourth code, 2'b10, is never reached; it gives the order 0, 2, 1, so that
no bank is granted twice even there.

============  ==============  ==============
First lane    `first_lane`    Lane order
============  ==============  ==============
0             2'b00           0, 1, 2
1             2'b01           1, 2, 0
2             2'b11           2, 0, 1
============  ==============  ==============

At every rising edge of `core_clk` at which at least one lane is granted,
the first lane becomes the first granted lane in that cycle's order plus 1,
modulo LANES. At an edge with no grant it holds. After a core reset the order
is 0, 1, 2, so the first grant decision is the same as in A0.

When a write and lane reads meet on one bank, the write takes the bank. Every
lane that requests that bank waits and requests the same word again in the
next cycle. The first lane moves only on a grant, so in such a cycle it moves
only if a lane on another bank is granted.

In a cycle in which a lane loses and no write takes its bank, a lane earlier
in the order is granted on that bank. The lane's distance from the first lane
therefore shrinks in every such cycle. Counted from its request, or from the
last cycle in which a write took its bank, a lane loses at most LANES - 1 = 2
cycles before it is granted. In A0, a lane waits for as long as
lower-numbered lanes keep requesting its bank.

13.3 Window overrun flag
------------------------

WINDOW_OVERRUN is STATUS bit 2 (interface description, section 4.2). It is
set when any lane reads a stale word (section 4.2), that is, when a batch
reads an overwritten stream word. The set is the OR over the lanes of the
stale-read flag that A0 already forms for each granted read and carries to
the lane, where it also marks bit 15 of `sym_tuser`. A stale read sets the
flag at the same `core_clk` edge at which it marks its user-batch, three
cycles after its grant, so the flag is set before the first packet marked
stale leaves. The stale-read flags and the STATUS register are both in the
`core_clk` domain, so the set needs no crossing.

The flag follows the events in the following table.

=====================================================  ===============
Event                                                  WINDOW_OVERRUN
=====================================================  ===============
Core reset                                             0
Stale read by any lane                                 1
AHB write to STATUS with bit 2 at 1                    0
AHB write to STATUS with bit 2 at 0                    unchanged
Stale read and a write of 1 to bit 2 in one cycle      1, the set wins
Fabric reset                                           unchanged
=====================================================  ===============

The set and clear rule is the one of the other W1C bits of STATUS. The flag
does not raise `irq`. IRQ_ENABLE bit 2 stays reserved in B0, reads 0 and
ignores writes. In A0, STATUS bit 2 reads 0.

13.4 Implementation
-------------------

The round-robin grant adds clock and reset ports, `first_lane` and its update
to `rake_bank_grant`, and the arbiter connects them. The window overrun flag
is one register in `rake_regs`, set from the OR of the lanes' `word_stale`.
A standalone synthesis of the changed modules to ASAP7 cells gives 39 gates
and 2 flops for `rake_bank_grant` (regular-threshold cells at SS, Yosys and
ABC; 20 gates in A0), and about 9 gates and 1 flop for the flag with its read
path. `first_lane` is a thermometer code so that each lane's order bits are
one or two gates from its flops in the spare patch.
