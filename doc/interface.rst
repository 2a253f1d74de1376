.. ==============================================================================
.. interface.rst    Ports, registers and access rules
.. ==============================================================================

=====================================
Waggan-RAKE ports and registers
=====================================

1 Ports
=======

Every port is a scalar or a packed vector. Inputs are timed against the clock
named, and budgets are external delays measured from the mean clock arrival at
the block's registers. Every input is taken as driven by `BUFx4_ASAP7_75t_R`
and every output as loaded with 5 fF.

The ports are listed in the following table.

==================  =====  =====  ==========  ======  ===========================================
Port                Dir    Width  Clock       Edge    Function
==================  =====  =====  ==========  ======  ===========================================
`core_clk`          in     1                  south   core clock, 1.152 GHz
`core_rst_n`        in     1      async       south   core domain reset, active low
`fabric_clk`        in     1                  north   fabric clock, 400 MHz
`fabric_rst_n`      in     1      async       north   fabric domain reset, active low
`smp_tdata`         in     128    core        south   one chip: 2 antennas x 4 samples x 8-bit I/Q
`smp_tvalid`        in     1      core        south   chip valid
`smp_tready`        out    1      core        south   chip accepted when high with valid
`sym_tdata`         out    64     core        north   four 16-bit soft symbols
`sym_tvalid`        out    1      core        north   symbol word valid
`sym_tready`        in     1      core        north   decoder ready
`sym_tlast`         out    1      core        north   last word of a user-batch packet
`sym_tuser`         out    16     core        north   position, user index, stale flag
`thru_in_data`      in     512    core        west    decoder read data
`thru_in_side`      in     32     core        west    decoder sideband
`thru_in_valid`     in     1      core        west    beat valid
`thru_out_data`     out    512    core        east    `thru_in_data` two cycles later
`thru_out_side`     out    32     core        east    `thru_in_side` two cycles later
`thru_out_valid`    out    1      core        east    `thru_in_valid` two cycles later
`ahb_hsel`          in     1      fabric      north   AHB-Lite select
`ahb_haddr`         in     16     fabric      north   byte address
`ahb_htrans`        in     2      fabric      north   transfer type
`ahb_hwrite`        in     1      fabric      north   write
`ahb_hsize`         in     3      fabric      north   transfer size, 2 (word) only
`ahb_hwdata`        in     32     fabric      north   write data
`ahb_hready`        in     1      fabric      north   previous transfer complete
`ahb_hreadyout`     out    1      fabric      north   transfer complete
`ahb_hresp`         out    1      fabric      north   ERROR response
`ahb_hrdata`        out    32     fabric      north   read data
`irq`               out    1      fabric      north   interrupt, active high level
`scan_en`           in     1      both        south   scan shift enable
`scan_in`           in     16     both        south   scan chain inputs
`scan_out`          out    16     both        south   scan chain outputs
==================  =====  =====  ==========  ======  ===========================================

The budgets of the specification are listed below.

================  ===================  ===================
Interface         Input delay (max)    Output delay (max)
================  ===================  ===================
`smp_*`           350 ps               350 ps
`sym_*`           390 ps               390 ps
`thru_in_*`       430 ps
`thru_out_*`                           470 ps
`ahb_*`           1,125 ps             1,000 ps
`irq`                                  1,000 ps
all, in `shift`   4 ns                 4 ns
================  ===================  ===================

2 AXI4-Stream interfaces
========================

2.1 Samples
-----------

A chip is accepted on each rising edge of `core_clk` at which `smp_tvalid` and
`smp_tready` are both high. `smp_tready` is high whenever the core domain is
out of reset, including during the table clear, so the source may send one chip
every cycle. Sample layout and bank mapping are given in the specification,
section 3.

2.2 Symbols
-----------

A word is transferred on each rising edge at which `sym_tvalid` and
`sym_tready` are both high. Once `sym_tvalid` is high, it and `sym_tdata`,
`sym_tlast` and `sym_tuser` hold until the transfer. Packet format and order
are given in the specification, section 8.

3 Through-bus
=============

The through-bus has no handshake. `thru_out_valid` at cycle t equals
`thru_in_valid` at cycle t - 2, and when that beat was valid, `thru_out_data`
and `thru_out_side` equal the data and sideband of that beat. While
`thru_out_valid` is low the data and sideband outputs hold the values of the
last valid beat. None of this depends on either reset.

4 AHB-Lite subordinate
======================

4.1 Transfers
-------------

A transfer starts in the address phase at a rising edge of `fabric_clk` where
`ahb_hsel`, `ahb_htrans[1]` and `ahb_hready` are high. Only single word
transfers are served: `ahb_hsize` must be 2 and `ahb_haddr[1:0]` must be 0.
Burst types are accepted as sequences of single transfers. The data phase is
extended with `ahb_hreadyout` low while the request crosses to the core
domain and its answer returns, typically 6 to 10 `fabric_clk` cycles.

A transfer ends with the ERROR response (`ahb_hresp` high for two cycles,
`ahb_hreadyout` low in the first and high in the second) in these cases:

- the address is outside the register map;
- `ahb_hsize` is not 2 or `ahb_haddr[1:0]` is not 0;
- the AHB side sees the core domain in reset when the transfer starts, or sees
  it enter reset before the core side answers. The AHB side sees the core reset
  through a two-flop synchronizer, so it sees the core leave reset two to three
  `fabric_clk` cycles after the core does.

A transfer refused for its address or size, or because the core domain is in
reset, has no effect. A write to a read-only register or field is ignored and
ends OKAY.

4.2 Register map
----------------

All registers are 32 bits wide and lie in the core domain. Unlisted bits read
as 0 and are ignored on write.

========  ===========  ======  ========================================================
Address   Name         Access  Fields
========  ===========  ======  ========================================================
0x0000    ID           RO      [31:0] 0x5752_0A00
0x0004    CONTROL      RW      [0] RUN: start batches at their ticks
0x0008    STATUS       mixed   [0] INIT_DONE (RO), [1] TICK_LOST (W1C),
                               [3] BATCH_DONE (W1C); bit 2 reads 0 in A0;
                               [2] WINDOW_OVERRUN (W1C) in B0 only
0x000C    IRQ_ENABLE   RW      [1] TICK_LOST, [3] BATCH_DONE; bit 2 is reserved
                               in both revisions
0x0010    TAGS         W1C     [3:0] slot tag of each bank, set by hardware
0x0014    TRACKING     RW      [17:0] THRESHOLD, 0 turns tracking off
0x0018    PILOT        RW      [9:0] pilot bit of each slot position
0x001C    BANKS        RO      [3:0] bank run length at least 193 now;
                               [19:8] index of the newest completed word slot
0x0020    BATCH        RO      [7:0] NUMBER of the last batch started, counted
                               modulo 256 from 0 at core reset (the first batch is 1);
                               [19:8] index of its first word slot
0x0024    START        RW      [7:0] number of the batch in which users activated
                               while RUN is set begin
0x1000    USER         RW      128 user records, record u at 0x1000 + 8u
0x4000    FINGER       RW      2,048 finger records, record r = 16u + k at 0x4000 + 8r
========  ===========  ======  ========================================================

All registers reset to 0 on a core reset, except INIT_DONE, which is set when
the table clear ends, and ID. `irq` is high while any STATUS bit 1 or 3 is set
together with its IRQ_ENABLE bit. It is formed in the core domain and taken
through a synchronizer to `fabric_clk`, so it follows a change within three
`fabric_clk` cycles plus one `core_clk` cycle.

RUN may be written at any time. It takes effect only once INIT_DONE is set:
a tick that arrives before that is ignored, whatever RUN holds.

In B0, STATUS bit 2 is WINDOW_OVERRUN, which records that a batch read an
overwritten stream word. Its behaviour is given in the specification, section
13.3.

4.3 Table records
-----------------

A 64-bit record is reached through two word addresses, the low half (bits
31:0) at offset 0 and the high half (bits 63:32) at offset 4.

- A write of the low half is kept in a staging register and does not touch the
  table.
- A write of the high half writes the whole record: the staging register as the
  low half and the written word as the high half. The record write is atomic.
- A read of the low half reads the whole record from the table, returns its low
  half and keeps its high half in a holding register.
- A read of the high half returns the holding register without a table access,
  that is, the high half of the record whose low half was read last.

One staging register and one holding register serve both tables.

Table accesses made while INIT_DONE is clear wait until the table clear ends,
with `ahb_hreadyout` low, and are then served. A core reset during the wait
ends the transfer with ERROR. Register accesses, low-half record writes (to
the staging register) and high-half reads (from the holding register) are not
held.
A host write of a finger record with ACT set also sets the tag of its bank,
2 ANT + (DELAY mod 2).

4.4 User updates
----------------

Every user record write is a read-modify-write of the table word, and what it
changes depends on the stored SF field.

- A write to a user whose stored SF is 0 (an inactive user) stores the whole
  record. If RUN is set at that time, the user is held back until batch START
  begins, and first runs in that batch. The code state written must therefore
  be the one for the user's position in batch START. Written while RUN is
  clear, the user runs from the first batch.
- A write to a user whose stored SF is not 0 (a live user) changes SF and
  PILOT only. POS, X and Y keep their stored values, so the code advance of a
  batch in progress is never lost. The new SF and PILOT take effect at the
  user's next dispatch, which is in the running batch if the scheduler has not
  reached the user yet, and otherwise in the next batch.
- A lane's write-back changes POS, X and Y only, and keeps the stored SF and
  PILOT.

A tick dropped while RUN is set (TICK_LOST) needs no action, because the
hardware advances every user over the dropped batches at the next batch
(specification, section 5.8). A tick ignored while RUN is clear advances no
user. Before it sets RUN again after clearing it, software must therefore
store every live user again with the position and code state of the batch
that starts at the first tick after RUN is set, by writing SF 0 and then the
whole record while RUN is clear. A user held back for batch START is advanced
only over the ticks dropped just before that batch, so software that sees
TICK_LOST while a user waits must store that user again for its START batch.

To give a live user new code state, software first writes SF 0, waits for a
BATCH_DONE, and then writes the whole record with the START batch set. A user
held back for batch START is passed over by every earlier batch, so START must
name a batch that has not started yet, or the user waits 256 batches.

5 Requests that meet
====================

The outcome where two requests can meet on one address or resource is listed
in the following table.

=================================================  =====================================================================
Requests                                           Outcome
=================================================  =====================================================================
Host write to a live user record that a lane       host SF and PILOT stored; the lane's write-back stores POS, X and Y
holds
Host write to an inactive user record that a       whole host record stored; the lane's write-back of that record is dropped
lane holds (SF 0 written during the hold)
Host activation of a user and the start of batch   the user runs in that batch
START in one cycle
Lane tag set at user start and a TAGS clear in     set wins
one cycle
Host write to a finger record that a lane holds    host value stored; the lane's write-back of that record is dropped
Host write to the other half of a finger word      both kept; the lane's write-back reads the word again
that a lane holds
Host write to a finger record after the lane's     host value stored; the finger runs as written if ACT is set and its bank is
scan of the user and before the finger's start     valid for the batch, and is otherwise skipped with the host value kept
Host read of a record that a lane holds            returns the table's current value (the lane's values before its write-back)
Host and lane access one table macro in a cycle    lane first; the host waits one or more cycles
Two lanes read one table macro in a cycle          lower-numbered lane first
Bank write and lane read of one bank in a cycle    write first; the lane retries the same word
Two lanes read one bank in a cycle                 lower-numbered lane first (A0); round-robin among lanes (B0,
                                                   specification, section 13.2)
Host write to TAGS and a hardware tag set          set wins
in one cycle
W1C of a STATUS bit and its setting in one cycle   set wins
Lanes with finished packets                        order free, round-robin among lanes
Tick while a batch runs and RUN is set             queued once; a further tick is dropped, sets TICK_LOST, and
                                                   advances every user at the next batch taken
=================================================  =====================================================================

6 Reset behaviour
=================

The state of each port during and after a reset of each domain alone is given
in the following table.

==================  =========================================================  ==========================================================
Port                During core reset                                          During fabric reset
==================  =========================================================  ==========================================================
`smp_tready`        low; no chip is accepted                                   unaffected
`sym_tvalid`        low; a packet in progress is abandoned                     unaffected
`sym_tdata`,        undefined while `sym_tvalid` is low                        unaffected
`sym_tlast`,
`sym_tuser`
`thru_out_*`        unaffected: two-cycle delay of `thru_in_*`                 unaffected
`ahb_hreadyout`     transfers end with ERROR                                   high when idle; a transfer ends with ERROR
`ahb_hresp`         ERROR for every transfer                                   ERROR for every transfer
`ahb_hrdata`        undefined                                                  undefined
`irq`               low within four `fabric_clk` cycles                        low
==================  =========================================================  ==========================================================

A core reset clears every register of the core domain, abandons a running
batch, clears both tables (INIT_DONE is clear for 256 cycles after the reset
ends), sets every bank's run length to 0, so every bank is stale until it has
been written continuously again, and restarts the chip and word counts at 0.
The slot tags are cleared. After a core reset ends, a transfer that starts
before the AHB side sees the core out of reset ends with ERROR. Later register
accesses complete at once, and table accesses wait for the table clear.

A fabric reset clears the AHB front end and the fabric half of the crossing.
The front end enters reset at the second rising edge of `fabric_clk` after
`fabric_rst_n` falls, and a transfer whose data phase has not ended by that
edge ends with ERROR in the two cycles that follow. A table or register access
that the core side has already started completes there: a write takes effect
and read data is discarded. The front end leaves reset two `fabric_clk` cycles
after `fabric_rst_n` rises, through its synchronizer. A transfer whose address
phase is at the first or second rising edge of `fabric_clk` after
`fabric_rst_n` rises is answered with ERROR by a response stage that no reset
clears. From the third edge on, transfers are served normally. No transfer is
ever completed OKAY without being carried out.
