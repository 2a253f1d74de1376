.. ==============================================================================
.. verification.rst    Reference model, testbench and own checks
.. ==============================================================================

=================================
Waggan-RAKE verification
=================================

1 Reference model
=================

`model/rake_model.py` is a bit-exact model of the specification, written
without reference to the RTL. It covers the long code, sample layout and bank
mapping, the 65-word finger stream, descrambling, despreading, weighting,
combining, the weight update, tracking with held-back steps, record and user
write-back with the frame wrap, bank validity, slot tags (including the tags
that a lane sets at user start), user writes by stored SF, activation at batch
START and the packet format.
`model/gen_cases.py` writes the scenario files under `tests/cases/` from fixed
seeds, and `tests/cases/README.rst` gives their format. `model/test_model.py`
holds 22 pytest checks, among them the tap form of c2 against c1 shifted by
16,777,232 chips, hand-worked arithmetic examples, and a regeneration of every
scenario compared with the committed files.

The model takes every listed batch as starting at its tick and ending within
the batch period, and the generator asserts that no read of a listed batch is
stale and no tick is dropped under the pacing it writes. Host writes during a
batch are not modelled. The runs that make them check their outcome from the
specification instead.

2 Testbench
===========

`tb/waggan_rake_tb.sv` drives only the ports of `waggan_rake`. Inputs change on
falling edges and outputs are sampled on rising edges. Every run checks the
AXI4-Stream stability rules, the AHB-Lite response protocol, `smp_tready`, and
that `thru_out_*` equals `thru_in_*` two cycles earlier, in every cycle, and
has a watchdog. A transfer whose address phase falls on a rising edge at which
the AHB front end is still in fabric reset must end with ERROR. Each packet is
also checked without the model: user, position and length, zero in unused
symbol places, no packet before its batch's tick, and no overlap of batches.

The runs are listed in the following table.

===============  ===========================================================================
Run              Checks
===============  ===========================================================================
`workload`       128 users x 16 fingers, all four sample phases, one user across the frame
                 boundary; every packet and 464 records bit-exact; prints
                 `FIGURE batch_cycles` for batch 2
`phases`         every fourth-chip boundary of a 65-word stream, delays near 0 and 2,047
`frame_wrap`     users at positions 147 to 150 across the frame boundary, frame-start states
`tracking`       steps applied, a step held back on an untagged bank until it is valid,
                 steps wanted outside 0 to 2,047
`init`           RUN before INIT_DONE, reset value and access of every register, W1C, record
                 staging and holding, table reads waiting for the clear, every ERROR case,
                 BATCH after a queued batch and after four starts from six ticks
`core_reset`     core reset alone mid-packet with a batch queued and a table read in flight,
                 the through-bus streaming every cycle, an access in the first cycle after;
                 writes of user record 127 and finger record 2047 started as soon as the
                 AHB side stops answering ERROR end OKAY after the table clear and read
                 back, and one cut by a second core reset ends with ERROR; BATCH and
                 START read 0 after core resets that followed batches
`fabric_reset`   fabric reset alone while a record write is in flight, an access in the first
                 cycle after the front end leaves reset (the third rising edge after
                 `fabric_rst_n` rises); writes to TRACKING at the first and second edges
                 and during the reset end with ERROR and are not carried out, a read at the
                 first edge ends with ERROR, writes at the third and sixth edges take effect
`host_race`      mid-batch host writes to a held live user record (SF alone changed: the
                 host SF is stored and the lane's POS, X and Y advance is kept), a held
                 finger record and the other half of a held finger word
`user_start`     BATCH after a tick with RUN clear and in batches 1, 3 and 8; SF 0 written to
                 a held live user stops it after that batch with its advance kept; a second
                 held user written SF 0 and then whole in the same hold keeps the host
                 record, not the lane's write-back; that user and users 3, 4 and 7 to 127,
                 written whole in batches 3 and 4 with their own code states, run first
                 in batch START (BATCH + 3) with their own POS, and their records read
                 back after batch 8 show three advances; those without fingers send zero
                 packets; a tag cleared while its bank has an active finger is set again
                 at the next start of that user, and the finger's packets are zero in
                 batches 2 to 5 and not zero from batch 6
`overrun`        a batch stalled by `sym_tready` flags its stale reads; a late batch of safe
                 reads is not flagged
`one_bank`       every finger on one bank: ticks queue, TICK_LOST, stale flags, no deadlock
`backpressure`   random `sym_tready` with bit-exact packets, through-bus data held while
                 valid is low, interrupt on BATCH_DONE
===============  ===========================================================================

Cases that need two events in one core cycle can't be aligned from the ports
and are not tested: a W1C and a hardware set of one STATUS bit, a TAGS clear
and a lane's tag set at user start, and an activation and the start of batch
START. The wrap of BATCH.NUMBER after 256 batches is not reached by any run.

3 Own checks
============

The checks that `signoff` does not make are scripts of the project. Each was
seen to fail on a bad input, as the table says.

=====================================  ================================================  ===================================================
Script                                 Checks                                            Seen to fail on
=====================================  ================================================  ===================================================
`scripts/xcheck.sh`                    four-state Icarus simulation of the synthesized   a netlist copy with the reset input of `sym_tvalid`'s
                                       netlist: no control output unknown after reset    flop cut; it first found `sym_tlast` unknown, which
                                                                                         the RTL then fixed
`scripts/scan_shift.sh`                a pattern shifted through all 16 chains at        a netlist copy with one flop bypassed in chain 3
                                       10 ns, length and polarity of each chain, every
                                       flop in exactly one chain
`scripts/check_targets.tcl`            utilization, SLVT share, spare area and           a copy with LVT cells swapped to SLVT (47.9%), an
                                       coverage, clock insertion and skew over all       SDC without `fabric_clk`
                                       sinks
`scripts/check_floorplan.tcl`          utilization, keep-outs, pin sides, macro          a copy with `thru_in_data[0]` moved to the north
                                       orientation, chains, routing layers, a well tap   edge; a copy without the two taps of the 9.8 um
                                       in every row segment that holds cells and every   channel row `ROW_0_2`, which holds four cells
                                       cell within the tap distance (25 um)
=====================================  ================================================  ===================================================

4 Surviving mutants
===================

The mutant draw of the sign-off command meets both bars. The draw depends on
the RTL, and the change that split each lane's record write data (the finger
tables now take `rec_finger_wdata`) gave a new one. On it the testbench catches
30 of 30 mutants over all modules (one more is proved equivalent) and 19 of 20
in control logic. The figures come from `signoff run signoff/waggan_rake.toml
--only coverage,mutants` at commit 5cf04b0, after `--only lock,design,bench`
had passed with all 12 runs. The draw before that change caught 30 of 30 and
18 of 20, and the one before it 29 of 30 and 17 of 20. The survivors of these
draws are listed in the following table with what each changes and where it
stands now.

=========  =======================================================  ====================================================
Mutant     Change                                                   State
=========  =======================================================  ====================================================
21         bit 34 of the held-user register never sets, so user     caught by `user_start`, which now activates users 3,
           34 written whole while RUN is set is not held for        4 and 8 to 127 while RUN is set; user 34 sends a
           batch START                                              packet in batch 4, before batch START
109        two lanes' user write-backs requested in one cycle are   caught by `user_start`; another lane's write-back
           both granted, and so is a request made during another    lands in the record of user 87, whose next packet
           write-back's read-modify-write                           carries position 111 instead of 70
91, 96     a lane's `finger_active` register also loads on the      survive; no port difference is possible, as argued
           lane's scan read returns (91) or in every cycle of       below, but it is not proved
           WAIT (96)
90 (new    `state == WAIT` stuck at 1 in the load of lane 1's       survives; the same change as 91 (the register loads
draw)      `finger_active`, so it loads on every read return        on scan read returns too), so the argument below
                                                                    covers it, and it is not proved either
=========  =======================================================  ====================================================

Mutant 109 needs two lanes that ask for the user table in one cycle, or
within the two cycles of another write-back's read-modify-write. Users
without running fingers finish in dispatch order, four to five cycles apart on
successive lanes, and no earlier run brought two requests closer than that.
In `user_start`, one activated user in eight has two fingers on bank 3, and the
lane that runs it falls out of step with the lanes running users without
fingers. A probe of the scheduler's requests in a separate diagnostic build
counted 16 user write-back requests in this run that had to wait for another
one, 5 of them because another lane asked in the same cycle, and none in any
other run. The probe is not part of the testbench. The mutant is caught by
the packet position and the user records read back over AHB.

The chips of `user_start` now arrive every 20 core cycles instead of 16. The
run's longest batch takes about 3,600 cycles, and at 20 cycles a chip every
batch still ends at least 1,500 cycles before the next tick, which the
run's batch numbering relies on.

Mutants 91, 96 and 90 (new draw) change only the cycles in which `finger_active` loads.
The register is read only as bit 0 of the finger record written back, and
every finger write-back follows the WAIT state of that same finger. WAIT ends
in the cycle in which the finger's own record returns, and the register loads
that record in this cycle under both mutants. From then until the write-back
the lane is in STREAM and FINGER_WRITE with no read outstanding, because its
16 scan reads all returned before PICK and its one record read has just
returned, so no further return reaches it. The loads that mutant 96 adds in
earlier WAIT cycles take zero read data, which is overwritten in the last one.
Neither mutant can therefore change a port. The argument rests on the
scheduler returning reads only to the lane that made them, so it does not hold
for a lane taken alone. The sign-off tool's proof over the whole block stopped
at its 20 s CPU limit without a result for both mutants.

Mutants 12 and 15 of this draw (the crossing's idle handshake) are caught by
a part of the `fabric_reset` run that was added for them earlier. A record
write held by the table clear is cut by a fabric reset, and the write and the
next transfer must both take effect.
